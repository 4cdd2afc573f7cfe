# Mask-evaluation partition sign-off
include = ["signoff/mask_eval.limits.toml", "signoff/mask_eval.common.toml"]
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
