# Mask-evaluation partition sign-off, upper multiplicity cut ECO
include = ["signoff/mask_eval.limits.toml", "signoff/mask_eval.common.toml"]
design = "designs/mask_eval_eco.json"

[files]
synth = "build/eco/mask_eval/synth/mask_eval.v"
def = "build/eco/mask_eval/final.def"
gds = "build/eco/mask_eval/final.gds"

# Frozen partition
# The [frozen] table goes here, with the frozen partition's final layout as
# its start and at least the pins and outline kept.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mask_eval.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mask_eval.shift.sdc"]
