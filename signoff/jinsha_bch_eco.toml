include = ["signoff/jinsha_bch.limits.toml", "signoff/jinsha_bch_design.toml"]
name = "jinsha_bch-eco"
design = "design.json"
patience = 4

# the timing ECO revision at 7.3 ns, built on the signed-off base
[files]
synth = "build/flow/results/ihp-sg13g2/jinsha_bch/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jinsha_bch/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jinsha_bch/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/jinsha_bch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jinsha_bch_shift.sdc"]

# The locked clock entry bounds the period at 7.6 ns, and the first matching entry binds, so the
# revision's own period is held by a goal on the functional mode's figure.
[[goal]]
figure = "period_core_clk_ns"
max = 7.3

# Cells may be resized, added and moved. Function, pins, outline and clock tree stay as built, and
# so do TopMetal1 and its vias, which carry only the grid. The SRAM places and the Metal5 straps
# are compared by make own-frozen, since Metal5 also carries signal wires.
[frozen]
start = "build/flow/results/ihp-sg13g2/jinsha_bch/signed/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the raise to 7.3 ns is a timing ECO on the signed-off base, which may resize, add and move cells but keeps the function, pins, outline, clock tree and power grid"

# the power workload runs at the revision's clock; the bench takes the first +period_ns it is given
[power]
workload = "test=workload +period_ns=7.3"

# the write data bits that no register of this revision holds (Interface, Register port); the bits
# that the design reads stay under the check
[[allow]]
what = "unread_input"
names = [
  "rp_wdata[2]", "rp_wdata[3]", "rp_wdata[4]", "rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]", "rp_wdata[9]",
  "rp_wdata[10]", "rp_wdata[11]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]", "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]",
  "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]",
  "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]",
]
reason = "no register holds bits 31:2 of a write, which the register map ignores; CTRL and the STATUS clear read bits 1:0"
