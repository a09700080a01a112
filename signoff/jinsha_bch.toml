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
