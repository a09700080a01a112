source constraints/jinsha_bch_shift.sdc
source eco/a1_ports.tcl
