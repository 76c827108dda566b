include = ["signoff/cfr_compact.limits.toml", "signoff/cfr.grade75.toml", "signoff/cfr.common.toml"]
design = "compact/design.json"

[files]
synth = "build/compact/synth/cfr.v"
def = "build/compact/layout/results/sky130hd/cfr/base/6_final.def"
gds = "build/compact/layout/results/sky130hd/cfr/base/6_final.gds"

# HAND-OFF
# The derivative keeps release 1.0's east pins, in order and at their heights above the south edge,
# so the predistorter meets the same interface from the south-east corner.
[[rebuilt]]
committed = "doc/east_pins.txt"
built = "build/views_compact/east_pins.txt"
