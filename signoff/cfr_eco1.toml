include = ["signoff/cfr.limits.toml", "signoff/cfr.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/cfr.v"
def = "build/eco/layout/final/cfr.def"
gds = "build/eco/layout/final/cfr.gds"

# START OF THE ECO
# Release 1.1 is release 1.0's routed layout with the changed register cones replaced. Ports,
# pins, pin order, outline, placement and clock tree of the start must stay as they are.
[frozen]
start = "build/layout/results/sky130hd/cfr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Release 1.1 is an ECO on the signed-off release 1.0 layout, so that the integrated block changes only inside the replaced cones."

# HAND-OFF
# The east-edge pin order of release 1.1 must equal the committed one of release 1.0.
[[rebuilt]]
committed = "doc/east_pins.txt"
built = "build/views_eco1/east_pins.txt"
