# DESIGN
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# A self-test changes the design here, before the checks below.
if {[info exists ::env(VIEWS_BAD_CHANGE)]} {
  source $::env(VIEWS_BAD_CHANGE)
}
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# KEEP-OUT
# The floorplan's routing obstructions at the die's south-east corner mark the keep-out square
# with its guard. They span every routing layer, so their common box is the area to leave free.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] != [$die xMax] || [$box yMin] != [$die yMin]} {
    continue
  }
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout ne "" && $corners ne $keepout} {
    error "views: keep-out obstructions differ: $keepout and $corners"
  }
  set keepout $corners
}
if {$keepout eq ""} {
  error "views: no routing obstruction at the south-east corner, so the keep-out is unknown"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
puts "views: keep-out with guard [expr {$keep_x0 / double($units)}] [expr {$keep_y0 / double($units)}]\
  [expr {$keep_x1 / double($units)}] [expr {$keep_y1 / double($units)}] um"

# Where the keep-out is given as a parameter, the obstructions must cover its square and guard.
if {[info exists ::env(VIEWS_KEEPOUT_SIDE)]} {
  set reach [expr {round(($::env(VIEWS_KEEPOUT_SIDE) + $::env(VIEWS_KEEPOUT_GUARD)) * $units)}]
  if {$keep_x0 > [$die xMax] - $reach || $keep_y1 < [$die yMin] + $reach} {
    error "views: the keep-out obstructions do not cover the parameter's\
      $::env(VIEWS_KEEPOUT_SIDE) um square and $::env(VIEWS_KEEPOUT_GUARD) um guard"
  }
  puts "views: keep-out covers the parameter's $::env(VIEWS_KEEPOUT_SIDE) um square and\
    $::env(VIEWS_KEEPOUT_GUARD) um guard"
}

proc in_keepout {x0 y0 x1 y1} {
  global keep_x0 keep_y0 keep_x1 keep_y1
  expr {$x0 < $keep_x1 && $x1 > $keep_x0 && $y0 < $keep_y1 && $y1 > $keep_y0}
}

# The abstract can only leave the area free if the layout does, so cells, pins, signal wires and
# the grid are all checked against it first.
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "grid [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set bounds [$wire getBBox]
  if {![in_keepout [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend intruders "wire [$net getName]"
    }
  }
}
if {[llength $intruders] > 0} {
  error "views: [llength $intruders] shapes in the keep-out, first [lrange [lsort -unique $intruders] 0 4]"
}
puts "views: keep-out is clear of cells, pins, wires and grid"

# ABSTRACT
# Every layer that the block uses is obstructed over the die, then the keep-out is cut out of each
# obstruction, so the top can place and route the synthesizer there.
set whole_lef $::env(VIEWS_WORK)/cfr_whole.lef
write_abstract_lef -bloat_occupied_layers $whole_lef

proc to_dbu {value} {
  global units
  expr {round($value * $units)}
}

proc to_microns {value} {
  global units
  format %.3f [expr {$value / double($units)}]
}

set source [open $whole_lef]
set text [read $source]
close $source

set lines {}
set in_obstruction 0
set cut 0
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    set in_obstruction 0
  }
  if {!$in_obstruction || [lindex $words 0] ni {RECT POLYGON}} {
    lappend lines $line
    continue
  }
  if {[llength $words] != 6 || [lindex $words 0] ne "RECT"} {
    error "views: cannot cut the obstruction '[string trim $line]'"
  }
  lassign [lmap value [lrange $words 1 4] {to_dbu $value}] x0 y0 x1 y1
  if {![in_keepout $x0 $y0 $x1 $y1]} {
    lappend lines $line
    continue
  }
  incr cut
  set pieces {}
  if {$y0 < $keep_y0} {
    lappend pieces [list $x0 $y0 $x1 $keep_y0]
  }
  if {$y1 > $keep_y1} {
    lappend pieces [list $x0 $keep_y1 $x1 $y1]
  }
  set band_y0 [expr {max($y0, $keep_y0)}]
  set band_y1 [expr {min($y1, $keep_y1)}]
  if {$x0 < $keep_x0} {
    lappend pieces [list $x0 $band_y0 $keep_x0 $band_y1]
  }
  if {$x1 > $keep_x1} {
    lappend pieces [list $keep_x1 $band_y0 $x1 $band_y1]
  }
  set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
  foreach piece $pieces {
    lappend lines "${indent}RECT  [join [lmap value $piece {to_microns $value}] { }] ;"
  }
}
puts "views: cut the keep-out out of $cut obstructions"

set target [open $::env(VIEWS_LEF) w]
puts -nonewline $target [join $lines \n]
close $target

# ABSTRACT CHECK
# The written file is read back: no rectangle of it may enter the keep-out, and every block pin
# must be in it, the met5 supply pins included.
set source [open $::env(VIEWS_LEF)]
set written [split [read $source] \n]
close $source
set pins {}
set supply_layers {}
set current_pin ""
set layer ""
foreach line $written {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set current_pin [lindex $words 1]
      lappend pins $current_pin
    }
    OBS {
      set current_pin ""
    }
    LAYER {
      set layer [string trimright [lindex $words 1] " ;"]
    }
    RECT {
      lassign [lmap value [lrange $words 1 4] {to_dbu $value}] x0 y0 x1 y1
      if {[in_keepout $x0 $y0 $x1 $y1]} {
        error "views: [file tail $::env(VIEWS_LEF)] has a rectangle in the keep-out: [string trim $line]"
      }
      if {$current_pin in {VPWR VGND}} {
        dict set supply_layers $current_pin $layer 1
      }
    }
    POLYGON {
      error "views: [file tail $::env(VIEWS_LEF)] has a polygon, which this check does not read"
    }
  }
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $pins} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "views: pins missing from the abstract: [lrange $missing 0 9]"
}
foreach supply {VPWR VGND} {
  if {![dict exists $supply_layers $supply met5]} {
    error "views: the abstract has no met5 shape for $supply"
  }
}
puts "views: [llength $pins] pins in the abstract, none of its rectangles in the keep-out"
