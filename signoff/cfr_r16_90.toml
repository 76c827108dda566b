include = ["signoff/cfr.limits.toml", "signoff/cfr.grade90.toml", "signoff/cfr.common.toml"]
design = "r16/design_90.json"

[files]
synth = "build/r16_90/synth/cfr.v"
def = "build/r16_90/layout/results/sky130hd/cfr/base/6_final.def"
gds = "build/r16_90/layout/results/sky130hd/cfr/base/6_final.gds"

# FOOTPRINT
# Release 1.6 is laid out again with the capture row moved south, but drops into release 1.0's slot
# with the same abstract, so its outline, pins and pin order must be those of the routed L21 layout.
[frozen]
start = "build/layout/results/sky130hd/cfr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.6 on the 90 MHz grade replaces release 1.4 in the same slot: chip integration keeps the release 1.0 abstract, so ports, pin shapes and places, pin order and outline stay as routed in L21. Macro places inside the core, cells, spare cells, the grid inside the core and the clock trees are the release's own."

# HAND-OFF
# The east-edge pin order must equal the committed one of release 1.0.
[[rebuilt]]
committed = "doc/east_pins.txt"
built = "build/views_r16_90/east_pins.txt"

# TARGETS OF THE GRADE
# Both functional clocks at 90 MHz.
[[goal]]
figure = "period_ns"
max = 11.111

[[goal]]
figure = "period_clk_dac_ns"
max = 11.111
