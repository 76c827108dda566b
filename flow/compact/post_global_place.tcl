set compact_dir [file dirname [file normalize [info script]]]
source [file join $compact_dir .. r14 spares.tcl]

# EDGE SPARES
# The rings and corner squares that keep logic off the macros' edges also cover the rows nearest
# the port-0 pins on the core's west edge, and legalization moved those pins' spare groups out of
# them, beyond the 200 um reach (run C10). The places where spares within 60 um of the west core
# edge were packed are kept, so that they go back there after legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_reach [ord::microns_to_dbu 60.0]
set stream [open $::env(RESULTS_DIR)/edge_spares.txt w]
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] + $edge_reach } {
    lassign [$inst getLocation] x y
    puts $stream "[$inst getName] $x $y"
  }
}
close $stream

source [file join $compact_dir .. scan_stitch.tcl]
