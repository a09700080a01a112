source eco/jinsha_bch_func.sdc
source eco/a1_ports.tcl
