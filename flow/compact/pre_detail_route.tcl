source [file join [file dirname [file normalize [info script]]] .. fastroute.tcl]

# GLOBAL ROUTE AGAIN
# The scan-mode hold repair after global routing adds buffers, and their incremental routes
# left one or two tracks of overflow beside macro corners. A full global route from the final
# placement removes it, so detailed routing starts from guides without overflow; the stage
# stops if any is left. Nets are routed without timing weights here: with them, the critical
# nets kept their short detours by the corners and one track of overflow stayed (run C9).
set report $::env(REPORTS_DIR)/congestion_pre_detail_route.rpt
file delete -force $report

# The database keeps the markers of the earlier global route, which a route without overflow
# would leave in its report, so they go first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if { $markers ne "NULL" } {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 50 -critical_nets_percentage 0 -congestion_report_file $report -verbose
if { [file exists $report] && [file size $report] > 0 } {
  set stream [open $report]
  set overflowed [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if { $overflowed > 0 } {
    utl::error FLW 120 "$overflowed gcell edges overflow before detailed routing ($report)"
  }
}
utl::info FLW 121 "global routes rebuilt with no overflow before detailed routing"
