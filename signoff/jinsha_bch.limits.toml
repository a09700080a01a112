kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.6
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.75]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fs_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hs_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_sector_cycles"
max = 1095

[[goal]]
figure = "bench_verdict_latency"
max = 5

# outline fixed at RTL freeze: bounding box of the L, 2,572.80 x 1,617.84 um
[[goal]]
figure = "die_area_um2"
min = 4162300
max = 4162400

# power on the sign-off workload at the typical corner, at each revision's own period
[[goal]]
figure = "power_mw"
max = 54.0
