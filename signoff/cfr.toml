include = ["signoff/cfr.limits.toml", "signoff/cfr.grade75.toml", "signoff/cfr.common.toml"]
design = "design.json"

[files]
synth = "build/synth/cfr.v"
def = "build/layout/results/sky130hd/cfr/base/6_final.def"
gds = "build/layout/results/sky130hd/cfr/base/6_final.gds"

# HAND-OFF
# The east-edge pin order handed to the predistorter owner is committed, and must equal the one
# that make views writes from the routed layout.
[[rebuilt]]
committed = "doc/east_pins.txt"
built = "build/views/east_pins.txt"
