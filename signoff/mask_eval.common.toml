# Mask-evaluation partition: port budgets, unread inputs and scan of the sign-off configurations

# Port budgets, as derived in Partition port budgets
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "cand_data*"
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "cand_start"
input_ns = [0.0, 3.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "mask_valid"
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "mask_hit*"
output_ns = [0.0, 3.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_data*"
input_ns = [0.0, 3.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_valid"
input_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_last"
input_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_data*"
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_valid"
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_last"
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 2.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 14.0]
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
