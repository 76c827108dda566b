include = ["signoff/cfr.limits.toml", "signoff/cfr.grade75.toml", "signoff/cfr.common.toml"]
design = "eco2/design.json"

[files]
synth = "build/eco2/synth/cfr.v"
def = "build/eco2/layout/final/cfr.def"
gds = "build/eco2/layout/final/cfr.gds"

# START OF THE ECO
# Release 1.3 on the 75 MHz grade is release 1.1's routed layout (E1) with the changed cones of
# the capture and pulse-table write ports replaced. Ports, pins, pin order, outline, placement and
# clock tree of the start must stay as they are.
[frozen]
start = "build/eco/layout/final/cfr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # The 97 gates of E1's cones of the replaced macro pins and registers that the new cones
  # leave dead (placement counts a removed cell).
  "_26878_", "_26880_", "_26886_", "_26889_", "_26931_", "_26934_",
  "_26935_", "_26937_", "_26941_", "_26996_", "_26997_", "_27001_",
  "_27004_", "_27008_", "_27009_", "_27012_", "_27013_", "_27014_",
  "_27015_", "_27016_", "_27017_", "_27018_", "_27019_", "_27025_",
  "_27030_", "_27031_", "_27032_", "_27033_", "_27034_", "_27035_",
  "_27037_", "_27038_", "_27136_", "_27137_", "_27138_", "_27139_",
  "_27150_", "_27201_", "_27202_", "_27203_", "_27204_", "_27205_",
  "_27206_", "_27207_", "_27208_", "_27211_", "_27213_", "_27215_",
  "_27216_", "_27217_", "_27218_", "_27219_", "_27220_", "_27221_",
  "_27222_", "_27223_", "_50249_", "_50250_", "_50251_", "_50573_",
  "_50575_", "_50577_", "load_slew10268", "load_slew12681", "rebuffer777", "rebuffer3131",
  "rebuffer4455", "rebuffer4824", "rebuffer5043", "rebuffer5055", "rebuffer5057", "rebuffer5061",
  "rebuffer5064", "rebuffer5065", "rebuffer5070", "rebuffer5518", "rebuffer5519", "rebuffer5520",
  "rebuffer5522", "rebuffer5524", "rebuffer5527", "rebuffer5529", "rebuffer5530", "rebuffer5532",
  "rebuffer8346", "rebuffer8347", "rebuffer8700", "rebuffer9308", "rebuffer9427", "rebuffer9428",
  "rebuffer9460", "rebuffer9461", "rebuffer9500", "rebuffer9760", "rebuffer9767", "rebuffer10868",
  "rebuffer10962",
  # The four capture selects, each replaced by a flop without a reset under its new name (a
  # removed cell and a new clock sink on the same leaf).
  "u_capture.write_select*",
  # The 43 new registers: the late reset flag and the pulse-table write stage (clock_tree counts
  # a new sink on an existing leaf).
  "rst_core_late_n*", "u_cpg_pool.table_write_pending*", "u_cpg_pool.table_write_address*",
  "u_cpg_pool.table_write_data*",
]
reason = "Release 1.3 is an ECO on the signed-off release 1.1 layout, so that the integrated block changes only inside the replaced cones. The cells removed are the dead gates of the replaced cones of the capture and pulse-table port-0 pins and of the pulse tables' read-pending flops, and the four capture select flops, which lose their reset. The clock-tree sinks added are the new registers and the replaced selects, each on the leaf of a nearby register behind an always-enabled gate of clk_core."

# HAND-OFF
# The east-edge pin order of release 1.3 must equal the committed one of release 1.0.
[[rebuilt]]
committed = "doc/east_pins.txt"
built = "build/views_eco2/east_pins.txt"

# TARGETS OF THE ECO
# No start cell moves, and the cells added, antenna diodes included, stay within twice the
# synthesized cone count of the patch (144 cells in the cones of the changed registers and macro
# pins of build/eco2/synth/cfr.v). Cells are removed only in the replaced cones, each named above.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 288

[[goal]]
figure = "cells_removed"
max = 101
