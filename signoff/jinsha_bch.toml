include = "signoff/jinsha_bch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/jinsha_bch/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jinsha_bch/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jinsha_bch/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jinsha_bch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jinsha_bch_shift.sdc"]
