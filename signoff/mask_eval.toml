# Mask-evaluation partition sign-off
include = "signoff/mask_eval.limits.toml"
design = "designs/mask_eval.json"

[files]
synth = "build/mask_eval/synth/mask_eval.v"
def = "build/mask_eval/final.def"
gds = "build/mask_eval/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mask_eval.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mask_eval.shift.sdc"]

# Port budgets, as derived in Partition port budgets
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "cand_*"
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "mask_*"
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Unread candidate bits
[[allow]]
what = "unread_input"
names = ["cand_data[224]", "cand_data[225]", "cand_data[226]", "cand_data[227]", "cand_data[228]", "cand_data[229]", "cand_data[230]", "cand_data[231]", "cand_data[232]", "cand_data[233]", "cand_data[234]", "cand_data[235]", "cand_data[236]", "cand_data[237]", "cand_data[238]", "cand_data[239]"]
reason = "bits 239:224 carry the reference primitive's ID flags, which no mask check reads"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flip-flops and the chain from scan_in to scan_out are made after the floorplan"
