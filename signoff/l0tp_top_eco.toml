# Kajaani-L0TP top-level sign-off, upper multiplicity cut ECO
include = ["signoff/l0tp_top.limits.toml", "signoff/l0tp_top.common.toml", "signoff/l0tp_top.goals.toml"]
design = "designs/l0tp_top_eco.json"

# The top holds about 42,000 placed cells and 43,000 well taps beside nine
# memories and four partitions, so every tool gets twice its time.
patience = 2

# The top's netlist and layout are the frozen ones, around the ECO partition
# The top's own layout does not change in the ECO: the files below are those
# of the frozen top, and only the GDS holds the ECO partition in its four
# places. There is no [frozen] table, since sign-off's frozen items compare a
# changed layout with its start and refuse a start that is the final layout
# itself; the ECO's frozen items are judged on the partition
# (signoff/mask_eval_eco.toml).
[files]
synth = "build/l0tp_top/synth/l0tp_top.v"
def = "build/l0tp_top/7_final.def"
gds = "build/eco/l0tp_top/l0tp_top.gds"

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
# gate area too. The ECO keeps the partition's pins and outline, so the top
# keeps that copy and takes the ECO partition's layout, timing and report.
[[macro]]
name = "mask_eval"
lef = "build/l0tp_top/mask_eval.lef"
gds = "build/eco/mask_eval/eco.gds"
report = "build/signoff/mask_eval_eco/report.json"
lib = { slow = "build/eco/mask_eval/views/mask_eval_ss_100C_1v60.lib", typical = "build/eco/mask_eval/views/mask_eval_tt_025C_1v80.lib", fast = "build/eco/mask_eval/views/mask_eval_ff_n40C_1v95.lib" }
