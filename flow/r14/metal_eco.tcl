read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]

# CELLS OF THE START
# Every cell, fill included, must keep its master, place and orientation.
proc cell_census { block } {
  set census [dict create]
  foreach inst [$block getInsts] {
    dict set census [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $census
}
set start [cell_census $block]

# REVISION BIT
# The bit's net moves from one output of its own tie cell to the other; no cell changes.
set tie NULL
foreach inst [$block getInsts] {
  if { [string map {\\ {}} [$inst getName]] eq $::env(METAL_TIE) } {
    set tie $inst
  }
}
if { $tie eq "NULL" } {
  utl::error FLW 60 "no tie cell $::env(METAL_TIE)"
}
set from [$tie findITerm $::env(METAL_FROM_PIN)]
set to [$tie findITerm $::env(METAL_TO_PIN)]
set net [$from getNet]
if { $net eq "NULL" } {
  utl::error FLW 61 "$::env(METAL_TIE)/$::env(METAL_FROM_PIN) drives no net"
}
# The other output may hold a net of its own with no load, which goes.
set spare_net [$to getNet]
if { $spare_net ne "NULL" } {
  if { [llength [$spare_net getITerms]] > 1 || [llength [$spare_net getBTerms]] > 0 } {
    utl::error FLW 62 "$::env(METAL_TIE)/$::env(METAL_TO_PIN) already drives [$spare_net getName]"
  }
}
utl::info FLW 63 "[$net getName] moves from $::env(METAL_FROM_PIN) to $::env(METAL_TO_PIN) of $::env(METAL_TIE)"

# GLOBAL ROUTING
# In an incremental session only the touched net gets a new global route; its old wires are then
# removed for the router.
source [file join [file dirname [file normalize [info script]]] .. fastroute.tcl]
# The layout keeps the tie and its net from repair; the change lifts that for its own edit.
$tie setDoNotTouch 0
$net setDoNotTouch 0
global_route -start_incremental
if { $spare_net ne "NULL" } {
  $spare_net setDoNotTouch 0
  $to disconnect
  if { [$spare_net getWire] ne "NULL" } {
    odb::dbWire_destroy [$spare_net getWire]
  }
  odb::dbNet_destroy $spare_net
}
$from disconnect
$to connect $net
$tie setDoNotTouch 1
$net setDoNotTouch 1
global_route -end_incremental -congestion_report_file $::env(METAL_REPORTS)/congestion_metal.rpt
if { [$net getWire] ne "NULL" } {
  odb::dbWire_destroy [$net getWire]
}

# DETAILED ROUTING
detailed_route -output_drc $::env(METAL_REPORTS)/metal_route_drc.rpt -verbose 1
set violations [check_antennas -report_file $::env(METAL_REPORTS)/metal_antennas.log]
if { $violations > 0 } {
  utl::error FLW 64 "$violations nets over the antenna ratio after the metal change"
}

# BASE LAYERS
set cells_changed 0
set end [cell_census $block]
foreach name [dict keys $start] {
  if { ![dict exists $end $name] || [dict get $end $name] ne [dict get $start $name] } {
    utl::warn FLW 65 "$name changed"
    incr cells_changed
  }
}
foreach name [dict keys $end] {
  if { ![dict exists $start $name] } {
    utl::warn FLW 66 "$name added"
    incr cells_changed
  }
}
if { $cells_changed > 0 } {
  utl::error FLW 67 "$cells_changed cells added, removed, moved or changed"
}
utl::info FLW 68 "[dict size $end] cells, none added, removed, moved or changed"

write_db $::env(METAL_ODB)
