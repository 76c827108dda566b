source [file join [file dirname [file normalize [info script]]] .. scan_swap.tcl]
set block [ord::get_db_block]

proc macros_by_x { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $found]
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

set pulse [macros_by_x *u_cpg_pool*]
set delay [lindex [macros_by_x *u_delay*] 0]
set guard NULL
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set guard [$blockage getBBox]
  }
}
if { [llength $pulse] == 0 || $delay eq "" || $guard eq "NULL" } {
  utl::error FLW 142 "pulse tables, delay line or keep-out not found"
}

# PULSE-ROW CHANNELS
# The placer filled the open middle of these channels with the generators' address and tap
# logic, and global routing overflowed there (G3), so they carry only wires.
set row [concat $pulse [list $delay]]
for { set i 0 } { $i < [llength $row] - 1 } { incr i } {
  set left [[lindex $row $i] getBBox]
  set right [[lindex $row [expr { $i + 1 }]] getBBox]
  set y0 [expr { [$right yMax] - [ord::microns_to_dbu 200.0] }]
  set y1 [expr { [$left yMax] - [ord::microns_to_dbu 40.0] }]
  create_blockage -soft -region [list [microns [$left xMax]] [microns $y0] [microns [$right xMin]] [microns $y1]]
}

# SOUTH MOUTHS
# Nets between the generators south of the row and the pool sum north of it enter these channels
# from below, and cells placed at the mouths took their vertical tracks (runs T5). The band's side
# of the channels stays open, since the band cannot give up placement area (runs T11).
for { set i 0 } { $i < [llength $row] - 1 } { incr i } {
  set left [[lindex $row $i] getBBox]
  set right [[lindex $row [expr { $i + 1 }]] getBBox]
  set bottom [expr { min([$left yMin], [$right yMin]) }]
  create_blockage -soft -region [list [microns [$left xMax]] [microns [expr { $bottom - [ord::microns_to_dbu 20.0] }]] \
    [microns [$right xMin]] [microns $bottom]]
}

# STRIP UNDER THE DELAY LINE
# Cells at the keep-out's north-west corner and in the strip between the keep-out and the delay
# line took the tracks of the one passage from the delay line's channel to the south band.
set last [[lindex $pulse end] getBBox]
create_blockage -soft -region [list [microns [expr { [$last xMax] - [ord::microns_to_dbu 134.0] }]] \
  [microns [expr { [$guard yMax] - [ord::microns_to_dbu 60.0] }]] [microns [$last xMax]] [microns [$last yMin]]]
set core [$block getCoreArea]
create_blockage -soft -region [list [microns [$last xMax]] [microns [$guard yMax]] [microns [$core xMax]] \
  [microns [[$delay getBBox] yMin]]]
