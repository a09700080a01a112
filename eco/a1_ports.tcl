# revision A1
# The REFRESH_LEVEL bits of the request payload cross to core_clk like the rest of the payload,
# read by the core only on the take, so they take the same bound and no hold check.
set refresh_payload [get_cells {u_reg_port/request_refresh_level*}]
set_max_delay $core_period -ignore_clock_latency -from $refresh_payload -to [get_clocks core_clk]
set_false_path -hold -from $refresh_payload -to [get_clocks core_clk]
