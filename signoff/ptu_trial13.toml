# Used only for the frozen check of the trial of release 1.3 on the spares of 1.2:
#   signoff run signoff/ptu_trial13.toml --only frozen --out build/signoff/trial13-frozen
# The trial is no release, so no other check is configured.
include = ["signoff/ptu.limits.toml", "signoff/ptu.sources.toml"]
design = "build/trial13/src/design.json"

[vars]
trial_def = "build/trial13/final/ptu.def"

[files]
synth = "build/trial13/synth/ptu.v"
def = "$trial_def"

# METAL ONLY
# The trial rewires spares of 1.2: every cell, fill included, stays where 1.2 placed it, and only the
# wires and vias of the signal layers M1 to M7 may differ. The check compares the layers that it
# names, so these are the power layers above M7 with their vias.
[frozen]
start = "build/eco2/final/ptu.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
