# EDGE SPARES
# Each spare recorded after global placement goes back to the free sites nearest the place where it
# was packed, with a site clear on each side, and stays there through the later legalizations.
# Their inputs are tied and their outputs open, so they take no routing from the soft-blocked
# rows; every other cell stays where legalization put it.
set block [ord::get_db_block]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set pad $site_width
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set spares [dict create]
set stream [open $::env(RESULTS_DIR)/edge_spares.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line name x y
  dict set spares $name [list $x $y]
}
close $stream

proc edge_overlap { a b } {
  expr { [lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] && \
    [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1] }
}

# Occupied places near the edges, with a site of padding around every cell.
set margin [ord::microns_to_dbu 120.0]
set core [$block getCoreArea]
set taken {}
foreach inst [$block getInsts] {
  if { [dict exists $spares [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] > [$core xMin] + $margin && [$box xMax] < [$core xMax] - $margin } {
    continue
  }
  lappend taken [list [expr { [$box xMin] - $pad }] [$box yMin] [expr { [$box xMax] + $pad }] [$box yMax]]
}

set moved 0
dict for {name place} $spares {
  set inst [$block findInst $name]
  lassign $place px py
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_cost {}
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 orient
    if { abs($ry0 - $py) > 10 * $height } {
      continue
    }
    for { set shift 0 } { $shift <= 100 } { incr shift } {
      foreach x [list [expr { $px + $shift * $site_width }] [expr { $px - $shift * $site_width }]] {
        set x [expr { $rx0 + (($x - $rx0) / $site_width) * $site_width }]
        if { $x - $pad < $rx0 || $x + $width + $pad > $rx1 } {
          continue
        }
        set cell [list [expr { $x - $pad }] $ry0 [expr { $x + $width + $pad }] [expr { $ry0 + $height }]]
        set clear 1
        foreach box $taken {
          if { [edge_overlap $cell $box] } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set cost [expr { abs($x - $px) + abs($ry0 - $py) }]
          if { $best_cost eq {} || $cost < $best_cost } {
            set best [list $x $ry0 $orient]
            set best_cost $cost
          }
          break
        }
      }
      if { $best_cost ne {} && $shift * $site_width > $best_cost } {
        break
      }
    }
  }
  if { $best eq {} } {
    utl::warn FLW 123 "$name has no free site near its packed place"
    continue
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken [list [expr { $x - $pad }] $y [expr { $x + $width + $pad }] [expr { $y + $height }]]
  incr moved
}
utl::info FLW 124 "$moved edge spares back beside their packed places"
check_placement -verbose

source [file join [file dirname [file normalize [info script]]] .. check_grid.tcl]
