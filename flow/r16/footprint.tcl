source [file join [file dirname [file normalize [info script]]] .. r14 footprint.tcl]
set block [ord::get_db_block]

# REGISTER CHANNEL
# The capture row moves south so that the channel under the north pins holds the rows derived
# from its nets; the middle band gives up that height. Everything else is release 1.0's.
set stream [open [file join [file dirname [file normalize [info script]]] channel.json]]
set channel [read $stream]
close $stream
if { ![regexp {"capture_top_um": ([0-9.]+)} $channel -> capture_top_um]
     || ![regexp {"channel_rows": ([0-9]+)} $channel -> channel_rows] } {
  utl::error FLW 145 "channel.json holds no capture_top_um or channel_rows"
}
set capture_top [ord::microns_to_dbu $capture_top_um]
set capture {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *u_capture* [$inst getName]] } {
    lappend capture $inst
  }
}
if { [llength $capture] == 0 } {
  utl::error FLW 140 "no capture buffers"
}
set old_y0 [[[lindex $capture 0] getBBox] yMin]
set old_y1 [[[lindex $capture 0] getBBox] yMax]

# The channels between capture buffers keep their blockages, drawn again where the macros go.
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box yMin] >= $old_y0 && [$box yMax] <= $old_y1 } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}

foreach inst $capture {
  set box [$inst getBBox]
  set height [expr { [$box yMax] - [$box yMin] }]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr { $capture_top - $height }]]] \
    -orientation [$inst getOrient] -exact
  $inst setPlacementStatus FIRM
}

# CAPTURE CHANNELS
# Each channel is blocked except at the mouth's far side, where the address pins of both ports
# sit; the last 40 um at the mouth stay blocked too, as in release 1.0.
set address_zone [ord::microns_to_dbu 200.0]
set mouth [ord::microns_to_dbu 40.0]
set capture [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $capture]
set drawn 0
for { set i 0 } { $i < [llength $capture] - 1 } { incr i } {
  set left [[lindex $capture $i] getBBox]
  set right [[lindex $capture [expr { $i + 1 }]] getBBox]
  set x0 [ord::dbu_to_microns [$left xMax]]
  set x1 [ord::dbu_to_microns [$right xMin]]
  set bottom [$left yMin]
  foreach { y0 y1 } [list $bottom [expr { $bottom + $mouth }] [expr { $bottom + $address_zone }] [$left yMax]] {
    create_blockage -soft -region [list $x0 [ord::dbu_to_microns $y0] $x1 [ord::dbu_to_microns $y1]]
    incr drawn
  }
}
utl::info FLW 141 "capture row top edge at [ord::dbu_to_microns $capture_top] um,\
  $channel_rows rows of register channel; $removed channel blockages drawn again as $drawn"
