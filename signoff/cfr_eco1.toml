include = ["signoff/cfr.limits.toml", "signoff/cfr.grade75.toml", "signoff/cfr.common.toml"]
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
except = [
  # The 71 gates of the release's cones of the replaced registers that the new cones leave dead
  # (placement counts a removed cell).
  "_27816_", "_27817_", "_27818_", "_27819_", "_27820_", "_27821_",
  "_27822_", "_27823_", "_27824_", "_27825_", "_27826_", "_27827_",
  "_27828_", "_27829_", "_27830_", "_27831_", "_27832_", "_27833_",
  "_27834_", "_27835_", "_27836_", "_27922_", "_27923_", "_27924_",
  "_27925_", "_27926_", "_27927_", "_27928_", "_27929_", "_27930_",
  "_27931_", "_27932_", "_27933_", "_27934_", "_27935_", "_27936_",
  "_27937_", "_27938_", "_27939_", "_27940_", "_27941_", "_27942_",
  "_27943_", "_27944_", "_27945_", "_27946_", "_27947_", "_27948_",
  "_27949_", "_28025_", "_28199_", "_50554_", "_50568_", "load_slew10170",
  "load_slew10236", "load_slew10252", "load_slew10271", "load_slew10304", "load_slew10309", "rebuffer4862",
  "rebuffer5567", "rebuffer5579", "rebuffer5580", "rebuffer5581", "rebuffer5858", "rebuffer5859",
  "rebuffer5865", "rebuffer6187", "rebuffer6487", "rebuffer6490", "rebuffer9537",
  # The 13 new registers of release 1.1 (clock_tree counts a new sink on an existing leaf).
  "u_core_regs.capture_on_drop*", "u_core_regs.capture_triggered*", "u_core_regs.trigger_armed*",
  "u_core_regs.trigger_count*",
]
reason = "Release 1.1 is an ECO on the signed-off release 1.0 layout, so that the integrated block changes only inside the replaced cones. The cells removed are the dead gates of the replaced cones of CTRL.CAPTURE_RUN, its pointer clear and the CTRL and STATUS read bits; the clock-tree sinks added are the new registers of the capture stop, each on the leaf of its nearest neighbour of the same gated clock."

# HAND-OFF
# The east-edge pin order of release 1.1 must equal the committed one of release 1.0.
[[rebuilt]]
committed = "doc/east_pins.txt"
built = "build/views_eco1/east_pins.txt"

# TARGETS OF THE ECO
# No start cell moves, and the cells added stay within twice the synthesized cone count of the
# patch (246 cells in the cones of the changed registers of build/eco/synth/cfr.v, cfr plan,
# Release 1.1). Cells are removed only in the replaced cones: frozen placement fails on any
# removed cell that the except list above does not name.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 492
