include = ["signoff/jinsha_bch.limits.toml", "signoff/jinsha_bch_design.toml"]
name = "jinsha_bch-a1"
design = "signoff/jinsha_bch_a1_design.json"
patience = 4

# revision A1: the timing revision with the read-refresh flag wired from spare cells in metal
[files]
synth = "build/flow/results/ihp-sg13g2/jinsha_bch/a1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jinsha_bch/a1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jinsha_bch/a1/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/a1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/a1_shift.sdc"]

# A1 runs at the timing revision's period, held by a goal since the locked clock entry gives 7.6 ns.
[[goal]]
figure = "period_core_clk_ns"
max = 7.3

# Only metal changes: every cell, fill included, stays as the timing revision placed it. The patch
# is routed on Metal2 to Metal5, and existing nets that it loads are routed again whole, so the
# masks held whole here are those of the two top metals and their vias.
# The patch stage's wire comparison lists the masks that did change.
[frozen]
start = "build/flow/results/ihp-sg13g2/jinsha_bch/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "A1 is a metal-only functional ECO on the timing revision: it is wired from spare cells placed in the base, so the base layers, the pins, the outline and the two top metals with their vias are reused"

[power]
workload = "test=workload +period_ns=7.3"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_refresh_level"]
reason = "the REFRESH_LEVEL part of the request payload from reg_clk, loaded with the rest of the payload while the handshake is idle and read by core_clk only on the take"
