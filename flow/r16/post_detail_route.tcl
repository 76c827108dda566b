# KEEP-OUT EDGE
# Repair put buffers and diodes on the last sites beside the guard's west edge, where a met1 pin
# shape lies within spacing of the keep-out's obstruction and detailed routing leaves a marker
# (runs N2, N3). Such a cell moves west to the nearest free span of its row that ends two sites
# off the edge, its nets are routed again, and the stage stops if a marker is left.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $report] } {
  utl::error FLW 157 "detailed routing wrote no violation report $report"
}
set stream [open $report]
set text [read $stream]
close $stream
set markers [regexp -all -inline {srcs: net:(\S+) obstruction:\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
set total [regexp -all {violation type} $text]
if { $total == 0 } {
  return
}
if { [llength $markers] / 6 != $total } {
  utl::error FLW 156 "$total routing violations, [expr { [llength $markers] / 6 }] of them against an obstruction"
}
set block [ord::get_db_block]
set edge_cells {}
foreach { all net_name x0 y0 x1 y1 } $markers {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 151 "marker on unknown net $net_name"
  }
  set mx [ord::microns_to_dbu $x1]
  set my [ord::microns_to_dbu $y0]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if { ![$inst isFixed] && $mx >= [$box xMin] && $mx <= [$box xMax] && $my >= [$box yMin] && $my <= [$box yMax] } {
      lappend edge_cells [$inst getName]
    }
  }
}
if { [llength $edge_cells] == 0 } {
  utl::error FLW 152 "no movable cell under the [expr { [llength $markers] / 6 }] routing markers"
}

# The nearest free span of the same row whose east end keeps two sites off the edge.
set site_width [ord::microns_to_dbu 0.46]
global_route -start_incremental
set nets {}
foreach name $edge_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set west [$box xMin]
  set width [expr { [$box xMax] - [$box xMin] }]
  set limit [expr { [$box xMax] - 2 * $site_width }]
  set taken {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if { $other ne $inst && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] } {
      lappend taken [list [$obox xMin] [$obox xMax]]
    }
  }
  set x [expr { $limit - $width }]
  set found 0
  while { $x > [$box xMin] - [ord::microns_to_dbu 40.0] } {
    set free 1
    foreach span $taken {
      if { [lindex $span 1] > $x && [lindex $span 0] < $x + $width } {
        set free 0
        set x [expr { [lindex $span 0] - $width }]
        set x [expr { $x - (($x - [$box xMin]) % $site_width + $site_width) % $site_width }]
        break
      }
    }
    if { $free } {
      set found 1
      break
    }
  }
  if { !$found } {
    utl::error FLW 152 "$name has no free span within 40 um west of the keep-out's edge"
  }
  $inst setLocation $x [$box yMin]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend nets [$iterm getNet]
    }
  }
  utl::info FLW 153 "$name moved [ord::dbu_to_microns [expr { $west - $x }]] um west, off the keep-out's edge"
}
global_route -end_incremental
foreach net [lsort -unique $nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set stream [open $report]
set left [regexp -all {violation type} [read $stream]]
close $stream
if { $left > 0 } {
  utl::error FLW 154 "$left routing violations left after the keep-out edge was cleared"
}
utl::info FLW 155 "no routing violation left"
