# Kajaani-L0TP top-level sign-off
include = ["signoff/l0tp_top.limits.toml", "signoff/l0tp_top.common.toml", "signoff/l0tp_top.goals.toml"]
design = "designs/l0tp_top.json"

# The top holds about 42,000 placed cells and 43,000 well taps beside nine
# memories and four partitions, so every tool gets twice its time.
patience = 2

[files]
synth = "build/l0tp_top/synth/l0tp_top.v"
def = "build/l0tp_top/7_final.def"
gds = "build/l0tp_top/l0tp_top.gds"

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

# The flow's copy of the partition's abstract gives each input pin an antenna
# gate area too. The partition's own whole run holds its GDS to its drc and lvs.
[[macro]]
name = "mask_eval"
lef = "build/l0tp_top/mask_eval.lef"
gds = "build/mask_eval/final.gds"
report = "build/signoff/mask_eval/report.json"
lib = { slow = "build/mask_eval/views/mask_eval_ss_100C_1v60.lib", typical = "build/mask_eval/views/mask_eval_tt_025C_1v80.lib", fast = "build/mask_eval/views/mask_eval_ff_n40C_1v95.lib" }
