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

# scan ports run at the shift clock; the functional ports keep their budgets in the shift mode too
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hs_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and functional operation holds scan_en and scan_mode at 0"

[[allow]]
what = "unread_input"
names = ["rp_wdata"]
reason = "CTRL and STATUS use the low bits of a write; the other bits are ignored as the register map states"
