include = ["signoff/jinsha_bch.limits.toml", "signoff/jinsha_bch_design.toml"]
design = "design.json"
patience = 4

# the post-route ECO's result is signed off; -D variant=base judges the routed base
[vars]
variant = "signed"

[files]
synth = "build/flow/results/ihp-sg13g2/jinsha_bch/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jinsha_bch/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jinsha_bch/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jinsha_bch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jinsha_bch_shift.sdc"]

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
