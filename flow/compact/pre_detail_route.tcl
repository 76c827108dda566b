source [file join [file dirname [file normalize [info script]]] .. fastroute.tcl]

# OUTPUT HOLD
# Sign-off times the pd_ outputs' hold against the clk_dac register of mean arrival on its own
# extraction, and on C10 four outputs whose FIFO flops share a leaf with that register missed by
# up to 0.06 ns at ff, where the flow had found them met. The clk_dac paths are repaired once
# more here with 0.25 ns more hold uncertainty, which covers that difference.
estimate_parasitics -global_routing
set_clock_uncertainty -hold 0.30 [get_clocks clk_dac]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_clock_uncertainty -hold 0.05 [get_clocks clk_dac]
detailed_placement
check_placement -verbose

# GLOBAL ROUTE AGAIN
# The scan-mode hold repair after global routing adds buffers, and their incremental routes
# left one or two tracks of overflow beside macro corners. A full global route from the final
# placement removes most of it. Nets are routed without timing weights here: with them, the
# critical nets kept their short detours by the corners and one track of overflow stayed (run C9).
# Where an edge still overflows, the cells within 20 um of it get two sites of padding on each
# side and are legalized again, which frees tracks there, and the nets are routed again, up to
# three times; the stage stops if any overflow is left.
set report $::env(REPORTS_DIR)/congestion_pre_detail_route.rpt
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 20.0]
for { set round 1 } { 1 } { incr round } {
  file delete -force $report
  # The database keeps the markers of the earlier global route, which a route without overflow
  # would leave in its report, so they go first.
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
    break
  }
  if { $round > 3 } {
    utl::error FLW 120 "$overflowed gcell edges overflow before detailed routing ($report)"
  }
  set crowded {}
  foreach { all x0 y0 x1 y1 } $boxes {
    lassign [lmap v [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $v }] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if { [$inst isFixed] || ![[$inst getMaster] isCore] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach } {
        lappend crowded [$inst getName]
      }
    }
  }
  set crowded [lsort -unique $crowded]
  utl::info FLW 125 "round $round: $overflowed gcell edges overflow, [llength $crowded] cells near them padded"
  if { [llength $crowded] > 0 } {
    set_placement_padding -instances [get_cells $crowded] -left 2 -right 2
  }
  detailed_placement
}
utl::info FLW 121 "global routes rebuilt with no overflow before detailed routing"
