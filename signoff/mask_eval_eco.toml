# Mask-evaluation partition sign-off, upper multiplicity cut ECO
include = ["signoff/mask_eval.limits.toml", "signoff/mask_eval.ports.toml"]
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
