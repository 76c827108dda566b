# The start cells of the ECO are the release's cells less its fillers and the cells that the
# patch removed, whose names a new cell may take later.
proc eco_read_start { } {
  set start [dict create]
  set handle [open $::env(ECO_START_CELLS) r]
  while { [gets $handle line] >= 0 } {
    lassign [split $line \t] name master x y orient
    dict set start $name [list $master $x $y $orient]
  }
  close $handle
  set handle [open $::env(ECO_CELLS) r]
  while { [gets $handle line] >= 0 } {
    lassign [split $line \t] change name
    if { $change eq "removed" } {
      dict unset start $name
    }
  }
  close $handle
  return $start
}

# A net is changed if an earlier stage touched it or a new cell sits on it.
proc eco_changed_nets { start } {
  set changed [dict create]
  foreach path $::env(ECO_TOUCHED) {
    set handle [open $path r]
    foreach name [split [read $handle] "\n"] {
      if { $name ne "" } {
        dict set changed $name 1
      }
    }
    close $handle
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $start [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set changed [$net getName] 1
      }
    }
  }
  return $changed
}

# A start cell that moved or changed size stops the flow.
proc eco_check_start { start } {
  set block [ord::get_db_block]
  set changed 0
  dict for {name place} $start {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      puts "eco: start cell $name is gone"
      incr changed
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { $now ne $place } {
      puts "eco: start cell $name was $place and is $now"
      incr changed
    }
  }
  if { $changed > 0 } {
    utl::error FLW 95 "$changed start cells moved, changed size or went"
  }
  utl::info FLW 96 "[dict size $start] start cells in place"
}

# The floorplan's soft blockages keep logic out of the mouths of the macro channels, but only the
# global placer honours them. A new cell whose place falls in one is set just outside its nearest
# edge that is clear of the macros, before legalization.
proc eco_leave_soft_blockages { insts } {
  set block [ord::get_db_block]
  set soft {}
  set solid {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$blockage isSoft] } {
      lappend soft $corners
    } else {
      lappend solid $corners
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set box [$inst getBBox]
      lappend solid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst $insts {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    foreach box $soft {
      lassign $box left bottom right top
      if { ![overlaps [list $x $y [expr { $x + $width }] [expr { $y + $height }]] $box] } {
        continue
      }
      # A row's height to spare, since legalization snaps to the rows.
      set choices [lsort -integer -index 0 [list \
        [list [expr { $x + $width - $left }] [expr { $left - $width - $height }] $y] \
        [list [expr { $right - $x }] [expr { $right + $height }] $y] \
        [list [expr { $y + $height - $bottom }] $x [expr { $bottom - 2 * $height }]] \
        [list [expr { $top - $y }] $x [expr { $top + $height }]]]]
      foreach choice $choices {
        lassign $choice step new_x new_y
        set place [list $new_x $new_y [expr { $new_x + $width }] [expr { $new_y + $height }]]
        if { [lsearch -exact [lmap other [concat $solid $soft] { overlaps $place $other }] 1] < 0 } {
          $inst setLocation $new_x $new_y
          incr moved
          break
        }
      }
      break
    }
  }
  return $moved
}

proc overlaps { a b } {
  lassign $a left bottom right top
  lassign $b other_left other_bottom other_right other_top
  return [expr { $left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top }]
}
