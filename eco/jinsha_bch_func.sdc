set core_period 7.3
set reg_period 25.0
source constraints/jinsha_bch_clocks.tcl

# functional mode
# Scan is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/jinsha_bch_ports.tcl
