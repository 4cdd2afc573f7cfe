# Kajaani-L0TP top-level sign-off
include = "signoff/l0tp_top.limits.toml"
design = "designs/l0tp_top.json"

[files]
synth = "build/l0tp_top/synth/l0tp_top.v"
def = "build/l0tp_top/4_place.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/l0tp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l0tp_top.shift.sdc"]

# Macros
# The flow's copy of the memory LEF gives each input pin an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/l0tp_top/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "mask_eval"
lef = "build/mask_eval/views/mask_eval.lef"
lib = { slow = "build/mask_eval/views/mask_eval_ss_100C_1v60.lib", typical = "build/mask_eval/views/mask_eval_tt_025C_1v80.lib", fast = "build/mask_eval/views/mask_eval_ff_n40C_1v95.lib" }

# Clock and reset pins
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "ring_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*rst_n"
driver = "sky130_fd_sc_hd__buf_4"

# Test pins in functional mode, where no tester drives or reads them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Functional pins in shift mode, held by the tester at the shift clock
[[timing.port]]
name = "prim*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Memory pins
[[timing.macro_pin]]
name = ["u_mem_*.u_macro/addr0*", "u_mem_*.u_macro/addr1*", "u_mem_*.u_macro/wmask0*"]
reason = "the kit limits these pins to 0.04 ns, which no cell of the kit meets at the slow corner; each has a strong driver beside it, and the SDC holds them to its design limit"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops after the floorplan and stitched through the partitions after placement"
