read_db $::env(ECO_PLACE_ODB)
set block [ord::get_db_block]

# Chain files name instances without the database's escapes.
proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Of the given instances, the nearest whose pin is on a net.
proc nearest { inst candidates pin } {
  set best NULL
  set best_distance 0
  foreach other $candidates {
    set iterm [$other findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set d [distance $inst $other]
    if { $best eq "NULL" || $d < $best_distance } {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

# PLAN
set new_registers {}
set shared {}
set classes {}
set handle [open $::env(ECO_PLAN) r]
while { [gets $handle line] >= 0 } {
  set words [split $line]
  switch [lindex $words 0] {
    register { lappend new_registers [$block findInst [lindex $words 1]] }
    shared { lappend shared [lrange $words 1 3] }
    class {
      set members {}
      foreach name [lrange $words 3 end] {
        set member [$block findInst $name]
        if { $member ne "NULL" } {
          lappend members $member
        }
      }
      dict set classes [lindex $words 1] $members
    }
  }
}
close $handle

# CHAIN FLOPS
# Each new flop enters a chain in front of a nearby clk_core flop of a rising-edge segment, so no
# segment changes domain and no chain gets a new end. Of the flops within 50 um of the nearest,
# the one on the shortest chain is taken, to keep the chains balanced.
set chain_of {}
set lengths {}
set handle [open $::env(ECO_CHAIN_FLOPS) r]
while { [gets $handle line] >= 0 } {
  lassign [split $line] kind name index
  if { $kind eq "chain" } {
    dict set lengths $name $index
  } else {
    dict set chain_of $name $index
  }
}
close $handle
set stitch_candidates {}
dict for {name index} $chain_of {
  set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 81 "chain flop $name is not in the database"
  }
  lappend stitch_candidates $inst
}

proc pick_target { inst candidates } {
  global chain_of lengths
  set ranked [lsort -integer -index 1 [lmap other $candidates { list $other [distance $inst $other] }]]
  set limit [expr { [lindex $ranked 0 1] + [ord::microns_to_dbu 50] }]
  set target NULL
  foreach pair $ranked {
    lassign $pair other d
    if { $d > $limit } {
      break
    }
    set index [dict get $chain_of [plain_name $other]]
    if { $target eq "NULL" || [dict get $lengths $index] < [dict get $lengths $target_index] } {
      set target $other
      set target_index $index
    }
  }
  dict incr lengths $target_index
  return $target
}

# CLOCK AND RESET
# A new register takes the clock-tree leaf net of the nearest register on the same gated clock,
# and the reset net of the nearest register with the same reset. The tree is not rebuilt. With
# ECO_LEAF_SINKS set, a leaf takes at most that many new clock sinks, and with ECO_LEAF_TOTAL no
# leaf grows past that many sinks, so that its slew stays near the tree's. Further flops go to
# the next nearest leaf. The slew limit at the clock pins sets these, not the skew, since a new
# sink adds little delay to a leaf.
set joined {}
set new_sinks {}
set moved_flops {}
foreach entry $shared {
  lassign $entry name pin label
  set inst [$block findInst $name]
  set members [dict get $classes $label]
  if { $pin eq "CLK" && [info exists ::env(ECO_LEAF_SINKS)] } {
    set members [lmap member $members {
      set leaf [[$member findITerm CLK] getNet]
      if { $leaf ne "NULL" && [dict exists $new_sinks [$leaf getName]]
           && [dict get $new_sinks [$leaf getName]] >= $::env(ECO_LEAF_SINKS) } {
        continue
      }
      if { $leaf ne "NULL" && [info exists ::env(ECO_LEAF_TOTAL)]
           && [llength [$leaf getITerms]] > $::env(ECO_LEAF_TOTAL) } {
        continue
      }
      set member
    }]
  }
  set source [nearest $inst $members $pin]
  if { $source eq "NULL" } {
    utl::error FLW 80 "no register of class $label for $name/$pin"
  }
  # With ECO_LEAF_MOVE set, a new flop farther than that from the register whose leaf it joins
  # is set beside it and legalized below, since a long wire on the leaf breaks its slew.
  if { $pin eq "CLK" && [info exists ::env(ECO_LEAF_MOVE)]
       && [distance $inst $source] > [ord::microns_to_dbu $::env(ECO_LEAF_MOVE)] } {
    puts "eco: $name is set beside [$source getName],\
      [format %.1f [ord::dbu_to_microns [distance $inst $source]]] um away"
    $inst setLocation {*}[$source getLocation]
    lappend moved_flops $inst
  }
  set net [[$source findITerm $pin] getNet]
  [$inst findITerm $pin] connect $net
  dict incr new_sinks [$net getName]
  lappend joined [$net getName]
  puts "eco: $name/$pin joins [$net getName] of [$source getName],\
    [format %.1f [ord::dbu_to_microns [distance $inst $source]]] um away"
}

if { [llength $moved_flops] > 0 } {
  source [file join [file dirname [info script]] eco_start.tcl]
  set start [eco_read_start]
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source [file join [file dirname [info script]] padding.tcl]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  eco_check_start $start
}

# SCAN CHAINS
# With ECO_CHAIN_SAME_LEAF set, a new flop enters in front of a flop on its own clock leaf where
# one lies within 50 um of the nearest chain flop, so that the scan paths into and out of it see
# one clock arrival.
set insertions {}
foreach inst $new_registers {
  set candidates $stitch_candidates
  if { [info exists ::env(ECO_CHAIN_SAME_LEAF)] } {
    set leaf [[$inst findITerm CLK] getNet]
    set same {}
    foreach other $stitch_candidates {
      if { [[$other findITerm CLK] getNet] eq $leaf } {
        lappend same $other
      }
    }
    set nearest_any [tcl::mathfunc::min {*}[lmap other $stitch_candidates { distance $inst $other }]]
    if { [llength $same] > 0 && [tcl::mathfunc::min {*}[lmap other $same { distance $inst $other }]]
         <= $nearest_any + [ord::microns_to_dbu 50] } {
      set candidates $same
    }
  }
  set target [pick_target $inst $candidates]
  set target_index [dict get $chain_of [plain_name $target]]
  set next [$target findITerm SCD]
  set before [$next getNet]
  set output [[$inst findITerm Q] getNet]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "$::env(ECO_PREFIX)scan_[llength $insertions]"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCD] connect $before
  $next disconnect
  $next connect $output
  set enable [nearest $inst $stitch_candidates SCE]
  [$inst findITerm SCE] connect [[$enable findITerm SCE] getNet]
  lappend joined [$before getName] [$output getName] [[[$enable findITerm SCE] getNet] getName]
  lappend insertions [list [plain_name $inst] [plain_name $target]]
  puts "eco: [$inst getName] enters chain $target_index before [$target getName],\
    [format %.1f [ord::dbu_to_microns [distance $inst $target]]] um away"
}

set handle [open $::env(ECO_INSERTIONS) w]
foreach insertion $insertions {
  puts $handle [join $insertion \t]
}
close $handle

set handle [open $::env(ECO_TOUCHED) w]
foreach name [lsort -unique $joined] {
  puts $handle $name
}
close $handle

write_db $::env(ECO_ODB)
