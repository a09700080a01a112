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

# the write data bits that no register of A1 holds (Interface, section Revision A1); the bits that
# A1 reads, REFRESH_LEVEL's among them, stay under the check
[[allow]]
what = "unread_input"
names = [
  "rp_wdata[2]", "rp_wdata[3]", "rp_wdata[4]", "rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[13]", "rp_wdata[14]",
  "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]",
  "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]",
  "rp_wdata[31]",
]
reason = "no register holds bits 31:13 and 7:2 of a write, which A1's register map ignores; CTRL and the STATUS clear read bits 1:0, and REFRESH_LEVEL bits 12:8"
