# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.75 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# transitions
# About a tenth of the revision's 7.3 ns period, for the data nets. Slower edges cost
# short-circuit power and noise margin, and hide weak drivers on long wires. The limit is set on
# the design, because the resizer reads no limit that is bound to a clock, and the clock tree is
# built far below it.
set_max_transition 0.75 [current_design]

# drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports hs_* -filter "direction == output"]
