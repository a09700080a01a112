# long wires
# The stock repair leaves the channel-mouth nets, each across two SRAM columns, with 2 ns of
# slew at the SRAM inputs (0.6 ns allowed at the slow corner, 0.38 ns at the fast one), and
# the reset trees of buf_1 on wires of up to 1.4 mm. A second pass that splits every wire over
# 500 um and keeps 20% of slew in hand clears both.
repair_design -max_wire_length 500 -slew_margin 20 -match_cell_footprint
