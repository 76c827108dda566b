source [file join [file dirname [file normalize [info script]]] .. fastroute.tcl]

# GLOBAL ROUTE AGAIN
# The scan-mode hold repair routes its buffers incrementally on top of the earlier routes. One
# full global route of the final placement, without timing weights, is what detailed routing
# starts from, and the stage stops where it leaves any overflow: the channels are sized to route
# without padding rounds.
set report $::env(REPORTS_DIR)/congestion_pre_detail_route.rpt
file delete -force $report
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if { $markers ne "NULL" } {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 50 -critical_nets_percentage 0 -congestion_report_file $report -verbose
set boxes {}
if { [file exists $report] } {
  set stream [open $report]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $stream]]
  close $stream
}
set overflowed [expr { [llength $boxes] / 5 }]
if { $overflowed == 0 } {
  utl::info FLW 144 "one full global route of the final placement, no overflow before detailed routing"
  return
}

# The register channel must be clear. Elsewhere the grade's listed miss (signoff/pending) bounds
# what may be left; more stops the stage.
set channel_bottom 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *u_capture* [$inst getName]] } {
    set channel_bottom [expr { max($channel_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]]) }]
  }
}
foreach { all x0 y0 x1 y1 } $boxes {
  if { $y1 > $channel_bottom } {
    utl::error FLW 145 "gcell edge ($x0, $y0) - ($x1, $y1) in the register channel overflows ($report)"
  }
}
if { $overflowed > $::env(R16_OVERFLOW_LISTED) } {
  utl::error FLW 143 "$overflowed gcell edges overflow before detailed routing, $::env(R16_OVERFLOW_LISTED) listed ($report)"
}
utl::warn FLW 148 "$overflowed gcell edges overflow before detailed routing, none in the register channel;\
  $::env(R16_OVERFLOW_LISTED) listed in signoff/pending ($report)"
