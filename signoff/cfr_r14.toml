include = ["signoff/cfr.limits.toml", "signoff/cfr.grade75.toml", "signoff/cfr.common.toml"]
design = "r14/design.json"

[files]
synth = "build/r14/synth/cfr.v"
def = "build/r14/layout/results/sky130hd/cfr/base/6_final.def"
gds = "build/r14/layout/results/sky130hd/cfr/base/6_final.gds"

# FOOTPRINT
# Release 1.4 is implemented again from synthesis, but drops into release 1.0's slot with the same
# abstract, so its outline, pins and pin order must be those of the routed L21 layout.
[frozen]
start = "build/layout/results/sky130hd/cfr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.4 on the 75 MHz grade replaces release 1.3 in the same slot: chip integration keeps the release 1.0 abstract, so ports, pin shapes and places, pin order and outline stay as routed in L21. Cells, spare cells, the grid inside the core and the clock trees are the release's own."

# HAND-OFF
# The east-edge pin order of release 1.4 must equal the committed one of release 1.0.
[[rebuilt]]
committed = "doc/east_pins.txt"
built = "build/views_r14/east_pins.txt"
