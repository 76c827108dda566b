read_db $::env(ECO_PATCH_ODB)
set block [ord::get_db_block]

set new_cells {}
set handle [open $::env(ECO_CELLS) r]
while { [gets $handle line] >= 0 } {
  lassign [split $line \t] change name
  if { $change eq "added" } {
    lappend new_cells [$block findInst $name]
  }
}
close $handle

# The release's filler cells take every free site. They are put back after routing wherever no
# new cell stands, so that the start keeps them.
set handle [open $::env(ECO_FILLERS) w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
  }
}
close $handle
remove_fillers

# START POSITIONS
set start {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# CENTROIDS
# Each new cell goes to the centroid of the pins that it connects to, new cells counted at their
# last estimate, over a few rounds so that chains of new gates settle between their ends. Nets
# of more than 40 pins (clock, reset and scan enable trees) are left out.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# NEAR SOURCES
# Where the plan lists nets of the same function for a pin, the pin takes the one whose driver is
# nearest to its cell, by the estimate of a new cell, every few rounds.
set sources {}
set handle [open $::env(ECO_PLAN) r]
while { [gets $handle line] >= 0 } {
  set words [split $line]
  if { [lindex $words 0] eq "source" } {
    lappend sources [lrange $words 1 end]
  }
}
close $handle

proc pick_sources { } {
  global sources estimate block
  set changed 0
  foreach entry $sources {
    set inst [$block findInst [lindex $entry 0]]
    set iterm [$inst findITerm [lindex $entry 1]]
    if { [dict exists $estimate [$inst getName]] } {
      lassign [dict get $estimate [$inst getName]] x y
    } else {
      lassign [centre $inst] x y
    }
    set best NULL
    foreach {driver pin} [lrange $entry 2 end] {
      set other [$block findInst $driver]
      set net [expr { $other eq "NULL" ? "NULL" : [[$other findITerm $pin] getNet] }]
      if { $net eq "NULL" } {
        continue
      }
      lassign [centre $other] other_x other_y
      set d [expr { abs($other_x - $x) + abs($other_y - $y) }]
      if { $best eq "NULL" || $d < $best_distance } {
        set best $net
        set best_distance $d
      }
    }
    if { $best ne "NULL" && $best ne [$iterm getNet] } {
      $iterm disconnect
      $iterm connect $best
      incr changed
    }
  }
  return $changed
}

set estimate {}
for { set round 0 } { $round < 20 } { incr round } {
  if { $round % 5 == 4 && [llength $sources] > 0 } {
    utl::info FLW 75 "round $round: [pick_sources] pins moved to a nearer source"
  }
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        if { [dict exists $estimate [$other_inst getName]] } {
          lassign [dict get $estimate [$other_inst getName]] x y
        } elseif { [$other_inst isPlaced] && [dict exists $start [$other_inst getName]] } {
          lassign [centre $other_inst] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
    if { [llength $xs] > 0 } {
      dict set estimate [$inst getName] [list \
        [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
    }
  }
}

foreach inst $new_cells {
  if { ![dict exists $estimate [$inst getName]] } {
    utl::error FLW 71 "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $estimate [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}
source [file join [file dirname [info script]] eco_start.tcl]
utl::info FLW 74 "[eco_leave_soft_blockages $new_cells] new cells set out of soft blockages"

# LEGALIZATION
# Every start cell is locked while the new cells are legalized around it.
set unlocked {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# The release has an antenna diode beside a tie cell (ANTENNA_2), which passed the design rules
# but fails the padding check, so placement is checked with the padding taken off again.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# MOVES
set moved 0
dict for {name place} $start {
  set inst [$block findInst $name]
  if { [list {*}[$inst getLocation] [$inst getOrient]] ne $place } {
    incr moved
    puts "moved $name"
  }
}
if { $moved > 0 } {
  utl::error FLW 72 "$moved start cells moved in legalization"
}
set distance 0
foreach inst $new_cells {
  lassign [dict get $estimate [$inst getName]] x y
  lassign [centre $inst] cx cy
  set step [expr { abs($cx - $x) + abs($cy - $y) }]
  if { $step > [ord::microns_to_dbu 20] } {
    puts "legalized [format %.1f [ord::dbu_to_microns $step]] um away: [$inst getName]"
  }
  set distance [expr { max($distance, $step) }]
}
utl::info FLW 73 "[llength $new_cells] new cells placed, none of the start cells moved, largest legalization\
  step [format %.1f [ord::dbu_to_microns $distance]] um"
write_db $::env(ECO_ODB)
