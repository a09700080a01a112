set core_period 7.3
set reg_period 25.0
source constraints/jinsha_bch_clocks.tcl
source constraints/jinsha_bch_ports.tcl

# test pins
# The flow leaves scan_en and scan_mode free, so that shift and capture paths and the reset
# bypass are repaired together with the functional ones. Both are static during a pattern, so
# they are bounded like the resets, with no hold check.
set_input_delay {*}$core_outside 0 [get_ports {scan_en scan_mode}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]
