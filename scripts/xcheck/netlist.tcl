read_db $::env(XCHECK_DB)
write_verilog $::env(XCHECK_NETLIST)
