set flow_dir [file dirname [info script]]
source $flow_dir/eco_start.tcl
read_db $::env(ECO_FINAL_ODB)
set block [ord::get_db_block]

# CHANGES AGAINST THE START
# Every cell that the start lacks is listed with its kind, every start cell that went with the
# reason the patch gave, and any start cell that moved or changed size.
set start [eco_read_start]
set reasons [dict create]
set handle [open $::env(ECO_CELLS) r]
while { [gets $handle line] >= 0 } {
  lassign [split $line \t] change name master reason
  dict set reasons $name [list $change $master $reason]
}
close $handle

set out [open $::env(ECO_CENSUS) w]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $start $name] } {
    lassign [dict get $start $name] start_master x y orient
    if { $master ne $start_master } {
      puts $out "resized\t$name\t$start_master\t$master"
      dict incr counts resized
    }
    if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
      puts $out "moved\t$name\t$master"
      dict incr counts moved
    }
    continue
  }
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    if { [string match $::env(ECO_PREFIX)fill_* $name] } {
      dict incr counts fillers
    }
    continue
  }
  if { [dict exists $reasons $name] && [lindex [dict get $reasons $name] 0] eq "added" } {
    set reason [lindex [dict get $reasons $name] 2]
  } elseif { [string match *__diode_* $master] } {
    set reason "antenna diode"
  } else {
    set reason "repair buffer or resized copy"
  }
  puts $out "added\t$name\t$master\t$reason"
  dict incr counts "added $reason"
  dict incr counts added
}
dict for {name entry} $reasons {
  lassign $entry change master reason
  if { $change eq "removed" } {
    puts $out "removed\t$name\t$master\t$reason"
    dict incr counts removed
  }
}
close $out

# The start's fillers that new cells displaced.
set fillers 0
set handle [open $::env(ECO_FILLERS) r]
while { [gets $handle line] >= 0 } {
  if { [$block findInst [lindex [split $line \t] 0]] eq "NULL" } {
    incr fillers
  }
}
close $handle
dict set counts "start fillers left out" $fillers

# New cells that legalization left in the mouth of a macro channel.
set soft {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set in_soft 0
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  set place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [lsearch -exact [lmap other $soft { overlaps $place $other }] 1] >= 0 } {
    incr in_soft
  }
}
dict set counts "new cells in soft blockages" $in_soft

set handle [open $::env(ECO_COUNTS) w]
dict for {key value} $counts {
  puts $handle "$key\t$value"
}
close $handle
eco_check_start $start
