read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY ALONE
# Routed with every net left out, the router's usage is what rails, straps, vias, pins and the
# layer adjustment take, so its capacity less that usage is the supply for signal wires.
if { [info exists ::env(DUMP_SUPPLY)] } {
  source [file join [file dirname [file normalize [info script]]] .. fastroute.tcl]
  global_route -skip_large_fanout_nets 0 -allow_congestion -verbose
}

# GCELL CAPACITY AND USAGE
# The global router keeps its own capacity and usage of every gcell and layer in the database.
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  utl::error FLW 130 "$::env(DUMP_ODB) holds no global routing grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set stream [open $::env(DUMP_GCELLS) w]
puts $stream "layer direction x_index y_index x0 y0 capacity usage"
foreach layer_name {met1 met2 met3 met4} {
  set layer [$tech findLayer $layer_name]
  set direction [$layer getDirection]
  for { set i 0 } { $i < [llength $xs] } { incr i } {
    for { set j 0 } { $j < [llength $ys] } { incr j } {
      puts $stream "$layer_name $direction $i $j [lindex $xs $i] [lindex $ys $j]\
        [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]"
    }
  }
}
close $stream

# PINS OF EVERY SIGNAL NET
set stream [open $::env(DUMP_NETS) w]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  puts $stream "[$net getName] [$net getSigType] $points"
}
close $stream
utl::info FLW 131 "[llength $xs] x [llength $ys] gcells and [llength [$block getNets]] nets written"
