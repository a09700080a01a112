[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.ack", "u_reg_port.ctrl_loaded"]
reason = "levels of the four-phase register handshake and the CTRL-loaded flag, each taken through two flip-flops (Interface, Register port)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_register", "u_reg_port.request_data"]
reason = "request payload from reg_clk, loaded only while the handshake is idle and read by core_clk only on the take that follows two equal samples of the request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_payload"]
reason = "read payload from core_clk, loaded on the take and read by reg_clk only once the acknowledge level has passed its synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer of reg_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode hands each reset pin straight to the flip-flops, bypassing the synchronizers, so that the tester controls reset during shift and capture"

# data nets, set by the SDC of every mode (Specification, Timing budgets)
[timing]
max_slew_ns = 0.75

# the last word of each sector is held so that its release falls in every cycle of the next sector's search
[[extra_bench]]
top = "list_collision_tb"
files = ["tb/list_collision_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = ["+first=255 +last=647", "+first=648 +last=1040", "+late_first=255 +late_last=520"]
