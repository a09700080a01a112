source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# flash side, the sequencer sits in the notch
set flash_inputs [get_ports {fs_tdata* fs_tvalid fs_tlast}]
set flash_outputs [get_ports {fs_tready fs_verdict_valid fs_verdict_dirty}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $flash_inputs
set_input_delay {*}$core_outside -min 0 $flash_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $flash_outputs
set_output_delay {*}$core_outside -min 0 $flash_outputs

# host side, across the die
set host_inputs [get_ports hs_tready]
set host_outputs [get_ports {hs_tdata* hs_tvalid hs_tlast hs_tuser*}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# register port
set register_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set register_outputs [get_ports {rp_ack rp_rdata*}]
set_input_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan chains, half of the period on the tester side
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
# Both resets are asserted asynchronously and released through their own reset_sync, so the
# pins have no cycle relation to either clock. One core period bounds their spread.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# register port crossings
# The request toggle is sampled by request_sync alone, and the core acts on the payload only
# after take, two core edges after the toggle has left the synchronizer. One core period is
# therefore a safe bound on both, and the payload needs no hold check.
set request_launch [get_cells {u_reg_port/request$*}]
set request_payload [get_cells {u_reg_port/request_write$* u_reg_port/request_register* u_reg_port/request_data*}]
set_max_delay $core_period -ignore_clock_latency -from $request_launch -to [get_cells {u_reg_port/request_sync/stage1$*}]
set_false_path -hold -from $request_launch -to [get_cells {u_reg_port/request_sync/stage1$*}]
set_max_delay $core_period -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# The acknowledge and the CTRL loaded flag are levels, each sampled by its own sync_2ff. The
# read payload is held from take until the acknowledge has been seen at two reg_clk edges, so
# rp_rdata loads it long after it settles. One core period bounds all three.
set ack_launch [get_cells {u_reg_port/ack$*}]
set loaded_launch [get_cells {u_reg_port/ctrl_loaded$*}]
set read_payload [get_cells {u_reg_port/read_payload*}]
set_max_delay $core_period -ignore_clock_latency -from $ack_launch -to [get_cells {u_reg_port/ack_sync/stage1$*}]
set_false_path -hold -from $ack_launch -to [get_cells {u_reg_port/ack_sync/stage1$*}]
set_max_delay $core_period -ignore_clock_latency -from $loaded_launch -to [get_cells {u_reg_port/ctrl_loaded_sync/stage1$*}]
set_false_path -hold -from $loaded_launch -to [get_cells {u_reg_port/ctrl_loaded_sync/stage1$*}]
set_max_delay $core_period -ignore_clock_latency -from $read_payload -to [get_clocks reg_clk]
set_false_path -hold -from $read_payload -to [get_clocks reg_clk]
