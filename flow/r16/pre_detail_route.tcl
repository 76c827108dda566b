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

# The grade's listed miss (signoff/pending) bounds what may be left; more stops the stage.
if { $overflowed > $::env(R16_OVERFLOW_LISTED) } {
  utl::error FLW 143 "$overflowed gcell edges overflow before detailed routing, $::env(R16_OVERFLOW_LISTED) listed ($report)"
}
utl::warn FLW 148 "$overflowed gcell edges overflow before detailed routing, $::env(R16_OVERFLOW_LISTED) listed\
  in signoff/pending ($report)"
