# Mask-evaluation partition sign-off, upper multiplicity cut ECO
include = ["signoff/mask_eval.limits.toml", "signoff/mask_eval.common.toml"]
design = "designs/mask_eval_eco.json"

[files]
synth = "build/eco/mask_eval/synth/mask_eval.v"
def = "build/eco/mask_eval/eco.def"
gds = "build/eco/mask_eval/eco.gds"

# Frozen partition
# The ECO keeps the frozen partition's outline and pins, on which the top
# places its four copies; its cells, wires and clock tree may change.
[frozen]
start = "build/mask_eval/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the upper multiplicity cut is an ECO on the hardened partition, which all four places of the top share"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mask_eval.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mask_eval.shift.sdc"]
