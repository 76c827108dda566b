include = ["signoff/cfr.limits.toml", "signoff/cfr.grade75.toml", "signoff/cfr.common.toml"]
design = "r16_metal/design.json"

[files]
synth = "build/r16_metal/synth/cfr.v"
def = "build/r16_metal/layout/final/cfr.def"
gds = "build/r16_metal/layout/final/cfr.gds"

# START OF THE TRIAL
# The trial moves METAL bit 0 of REVISION to the high output of its tie cell and routes one capture
# read data bit through two spare inverters, on the routed 75 MHz layout of release 1.6, in metal
# alone.
[frozen]
start = "build/r16/layout/results/sky130hd/cfr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "A metal-only change keeps every cell of the start, fill and spare cells included, in its place and master: only the wires and vias of the moved revision bit, of the read data bit through the two listed spare inverters, of the inverters' former tie net and of the nets that the router touched change. The trial uses no spare flop, so no clock sink is added."

# HAND-OFF
# The east-edge pin order must still equal the committed one of release 1.0.
[[rebuilt]]
committed = "doc/east_pins.txt"
built = "build/views_r16_metal/east_pins.txt"

# TARGETS OF THE TRIAL
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
