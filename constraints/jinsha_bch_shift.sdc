set core_period 40.0
set reg_period 40.0
source constraints/jinsha_bch_clocks.tcl

# scan shift mode
# The chains shift and every clock gate is open. The reset pins reach the flip-flops directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/jinsha_bch_ports.tcl
