set block [ord::get_db_block]

# GROUP CONTENT
# The cell types that ECO 1 and ECO 2 added, in the strengths that they used most, and antenna
# diodes, since a metal-only fix cannot add one. Two groups within reach hold four flops and
# twenty-two gates, which serves a fix of a few flops and a few tens of gates.
set spare_types {
  flop      sky130_fd_sc_hd__sdfrtp_1 2
  nand      sky130_fd_sc_hd__nand2_1  2
  nor       sky130_fd_sc_hd__nor2_1   2
  aoi       sky130_fd_sc_hd__a21oi_1  1
  oai       sky130_fd_sc_hd__o21ai_1  1
  inv       sky130_fd_sc_hd__inv_2    2
  mux       sky130_fd_sc_hd__mux2_1   1
  buf       sky130_fd_sc_hd__buf_2    1
  strongbuf sky130_fd_sc_hd__buf_4    1
  diode     sky130_fd_sc_hd__diode_2  2
  tie       sky130_fd_sc_hd__conb_1   1
}
set spare_tie_type tie
set spare_tie_pin LO

# A layout may set the group's count of each type by name in SPARE_GROUP (such as "flop 1 nand 1").
# The types stay, every group holds each of them, and one tie serves a whole group.
if { [info exists ::env(SPARE_GROUP)] } {
  set counts [dict create {*}$::env(SPARE_GROUP)]
  set content {}
  foreach { type master_name count } $spare_types {
    if { [dict exists $counts $type] } {
      set count [dict get $counts $type]
      dict unset counts $type
    }
    if { ![string is integer -strict $count] || $count < 1 || ($type eq $spare_tie_type && $count != 1) } {
      utl::error FLW 111 "SPARE_GROUP: $count $type cells per group cannot be placed"
    }
    lappend content $type $master_name $count
  }
  if { [dict size $counts] > 0 } {
    utl::error FLW 112 "SPARE_GROUP names no spare type: [dict keys $counts]"
  }
  set spare_types $content
}

proc spare_microns { value } {
  return [ord::dbu_to_microns $value]
}

proc spare_area { master } {
  return [expr { [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]] }]
}

set group_area 0.0
set group_cells 0
set group_text {}
foreach { type master_name count } $spare_types {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 100 "no master $master_name for the spare $type cells"
  }
  set group_area [expr { $group_area + $count * [spare_area $master] }]
  incr group_cells $count
  lappend group_text "$count $type ([regsub {^sky130_fd_sc_hd__} $master_name {}])"
}

# REGISTERS AND PORT-0 PINS
# Every register and every port-0 pin of a memory must lie within reach of a group. The groups
# are sited for a smaller radius, so that legalization and the later stages can move cells
# without breaking the reach. SPARE_REACH and SPARE_RADIUS give a layout its own values.
set spare_reach 200.0
set spare_radius 170.0
if { [info exists ::env(SPARE_REACH)] } {
  set spare_reach $::env(SPARE_REACH)
}
if { [info exists ::env(SPARE_RADIUS)] } {
  set spare_radius $::env(SPARE_RADIUS)
}
if { ![string is double -strict $spare_reach] || ![string is double -strict $spare_radius] || \
     $spare_radius <= 0 || $spare_radius > $spare_reach } {
  utl::error FLW 113 "spare radius $spare_radius um must be positive and within the reach of $spare_reach um"
}
set register_pattern {__((s|se|e)?df[a-z0-9]+|dl[xr][tb][pn])_[0-9]+$}
set port0_pattern {^(clk|csb|web|wmask|addr|din|dout)0(\[[0-9]+\])?$}
set point_x {}
set point_y {}
set point_name {}
set pin_x {}
set pin_y {}
set pin_name {}
set registers 0
set macros {}
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isBlock] } {
    lappend macros $inst
    if { [string match sky130_sram_* $master_name] } {
      foreach iterm [$inst getITerms] {
        if { [regexp $port0_pattern [[$iterm getMTerm] getName]] } {
          set box [$iterm getBBox]
          lappend pin_x [spare_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
          lappend pin_y [spare_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
          lappend pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    continue
  }
  if { ![regexp {__(fill|decap|tapvpwrvgnd)} $master_name] } {
    set standard_area [expr { $standard_area + [spare_area $master] }]
  }
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 101 "[$inst getName] exists before the spare cells are placed"
  }
  if { [regexp $register_pattern $master_name] } {
    set box [$inst getBBox]
    lappend point_x [spare_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    lappend point_y [spare_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    lappend point_name [$inst getName]
    incr registers
  }
}
lappend point_x {*}$pin_x
lappend point_y {*}$pin_y
lappend point_name {*}$pin_name
set points [llength $point_x]

# FREE PLACES
# A place is free if it lies on a row, outside the macros with a clearance of a few sites, and
# outside the hard placement blockages, so the keep-out gets no spare. Grid sites also keep out
# of the soft blockages, which hold the channels for wires.
set core [$block getCoreArea]
set core_box [list [spare_microns [$core xMin]] [spare_microns [$core yMin]] \
  [spare_microns [$core xMax]] [spare_microns [$core yMax]]]
set macro_clearance 3.0
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend blocked [list [expr { [spare_microns [$box xMin]] - $macro_clearance }] \
    [expr { [spare_microns [$box yMin]] - $macro_clearance }] \
    [expr { [spare_microns [$box xMax]] + $macro_clearance }] \
    [expr { [spare_microns [$box yMax]] + $macro_clearance }]]
}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set box [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
    [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
  if { [$blockage isSoft] } {
    lappend soft $box
  } else {
    lappend blocked $box
  }
}
set row_height 0.0
set site_width 0.0
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set row_height [spare_microns [[$row getSite] getHeight]]
  set site_width [spare_microns [[$row getSite] getWidth]]
  set box [$row getBBox]
  set index [expr { round(([spare_microns [$box yMin]] - [lindex $core_box 1]) / $row_height) }]
  dict lappend row_spans $index [list [spare_microns [$box xMin]] [spare_microns [$box xMax]]]
  dict set row_orient $index [$row getOrient]
}

proc spare_row_of { y } {
  upvar 1 core_box core_box row_height row_height
  return [expr { int(floor(($y - [lindex $core_box 1]) / $row_height)) }]
}

proc spare_free { x0 x1 y } {
  upvar 1 core_box core_box blocked blocked row_spans row_spans row_height row_height
  set index [spare_row_of $y]
  if { ![dict exists $row_spans $index] } {
    return 0
  }
  set on_row 0
  foreach span [dict get $row_spans $index] {
    if { $x0 >= [lindex $span 0] && $x1 <= [lindex $span 1] } {
      set on_row 1
    }
  }
  if { !$on_row } {
    return 0
  }
  set y0 [expr { [lindex $core_box 1] + $index * $row_height }]
  set y1 [expr { $y0 + $row_height }]
  foreach box $blocked {
    if { $x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1] } {
      return 0
    }
  }
  return 1
}

proc spare_nearest_free { px py limit } {
  upvar 1 core_box core_box blocked blocked row_spans row_spans row_height row_height
  set best {}
  set best_distance $limit
  set last_row [spare_row_of [expr { $py + $limit }]]
  for { set row [spare_row_of [expr { $py - $limit }]] } { $row <= $last_row } { incr row } {
    set y [expr { [lindex $core_box 1] + ($row + 0.5) * $row_height }]
    for { set x [expr { $px - $limit }] } { $x <= $px + $limit } { set x [expr { $x + 1.0 }] } {
      set distance [expr { hypot($x - $px, $y - $py) }]
      if { $distance < $best_distance && [spare_free [expr { $x - 1.0 }] [expr { $x + 1.0 }] $y] } {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if { $best eq {} } {
    return {}
  }
  return [list {*}$best $best_distance]
}

# Global placement can leave a register over a macro, from where legalization takes it to the
# nearest free place, so it is counted there.
for { set p 0 } { $p < $registers } { incr p } {
  set x [lindex $point_x $p]
  set y [lindex $point_y $p]
  if { ![spare_free [expr { $x - 1.0 }] [expr { $x + 1.0 }] $y] } {
    set free [spare_nearest_free $x $y [expr { 2 * $spare_reach }]]
    if { $free ne {} } {
      lset point_x $p [lindex $free 0]
      lset point_y $p [lindex $free 1]
      utl::info FLW 110 "[lindex $point_name $p] is taken at the nearest free place,\
        [format %.1f [lindex $free 2]] um away"
    }
  }
}

# CANDIDATE SITES
# Sites lie on a square grid over the core. A point that no grid site reaches within the radius
# (a memory pin on the core's edge, far from any row) gets a site of its own at the nearest free
# place, found on a fine grid, and is covered from there.
set site_pitch 20.0
set columns [expr { int(([lindex $core_box 2] - [lindex $core_box 0]) / $site_pitch) }]
set lines [expr { int(([lindex $core_box 3] - [lindex $core_box 1]) / $site_pitch) }]
set site_x {}
set site_y {}
set site_at [dict create]
for { set j 0 } { $j < $lines } { incr j } {
  set y [expr { [lindex $core_box 1] + ($j + 0.5) * $site_pitch }]
  for { set i 0 } { $i < $columns } { incr i } {
    set x [expr { [lindex $core_box 0] + ($i + 0.5) * $site_pitch }]
    set x0 [expr { $x - $site_pitch / 2 }]
    set x1 [expr { $x + $site_pitch / 2 }]
    set in_soft 0
    foreach box $soft {
      if { $x1 > [lindex $box 0] && $x0 < [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3] } {
        set in_soft 1
      }
    }
    if { !$in_soft && [spare_free $x0 $x1 $y] } {
      dict set site_at $i,$j [llength $site_x]
      lappend site_x $x
      lappend site_y $y
    }
  }
}
set grid_sites [llength $site_x]

proc spare_grid_near { x y radius } {
  upvar 1 core_box core_box site_pitch site_pitch site_at site_at site_x site_x site_y site_y
  set found {}
  set span [expr { int(ceil($radius / $site_pitch)) + 1 }]
  set i0 [expr { int(floor(($x - [lindex $core_box 0]) / $site_pitch)) }]
  set j0 [expr { int(floor(($y - [lindex $core_box 1]) / $site_pitch)) }]
  for { set j [expr { $j0 - $span }] } { $j <= $j0 + $span } { incr j } {
    for { set i [expr { $i0 - $span }] } { $i <= $i0 + $span } { incr i } {
      if { [dict exists $site_at $i,$j] } {
        set site [dict get $site_at $i,$j]
        if { hypot([lindex $site_x $site] - $x, [lindex $site_y $site] - $y) <= $radius } {
          lappend found $site
        }
      }
    }
  }
  return $found
}

set covers [dict create]
set hard_points {}
for { set p 0 } { $p < $points } { incr p } {
  set near [spare_grid_near [lindex $point_x $p] [lindex $point_y $p] $spare_radius]
  if { [llength $near] > 0 } {
    dict set covers $p $near
  } else {
    lappend hard_points $p
  }
}

set hard_slack 2.0
set unreachable {}
foreach p $hard_points {
  set best [spare_nearest_free [lindex $point_x $p] [lindex $point_y $p] $spare_reach]
  if { $best eq {} } {
    lappend unreachable [lindex $point_name $p]
    continue
  }
  lassign $best x y best_distance
  set site [llength $site_x]
  lappend site_x $x
  lappend site_y $y
  dict lappend covers $p $site
  utl::info FLW 102 "[lindex $point_name $p] is [format %.1f $best_distance] um from the nearest free place"
  for { set q 0 } { $q < $points } { incr q } {
    set distance [expr { hypot($x - [lindex $point_x $q], $y - [lindex $point_y $q]) }]
    set hard [expr { [lsearch -exact $hard_points $q] >= 0 && $distance <= $best_distance + $hard_slack }]
    if { $q != $p && ($distance <= $spare_radius || $hard) } {
      dict lappend covers $q $site
    }
  }
}
foreach name $unreachable {
  utl::warn FLW 103 "$name has no free place within $spare_reach um"
}

# GROUP SITES
# Greedy cover: the site that covers most uncovered points is taken until every point is covered,
# and sites whose points are all covered by others are then dropped.
set gain [dict create]
set covered_by [dict create]
dict for { p sites } $covers {
  foreach site $sites {
    dict incr gain $site
    dict lappend covered_by $site $p
  }
}
set taken {}
set left [dict size $covers]
set done [dict create]
while { $left > 0 } {
  set best -1
  set best_gain 0
  dict for { site count } $gain {
    if { $count > $best_gain || ($count == $best_gain && $site < $best) } {
      set best $site
      set best_gain $count
    }
  }
  lappend taken $best
  foreach p [dict get $covered_by $best] {
    if { [dict exists $done $p] } {
      continue
    }
    dict set done $p 1
    incr left -1
    foreach site [dict get $covers $p] {
      dict incr gain $site -1
    }
  }
}

set hits [dict create]
foreach site $taken {
  foreach p [dict get $covered_by $site] {
    dict incr hits $p
  }
}
set kept {}
foreach site [lreverse $taken] {
  set needed 0
  foreach p [dict get $covered_by $site] {
    if { [dict get $hits $p] < 2 } {
      set needed 1
      break
    }
  }
  if { $needed } {
    lappend kept $site
  } else {
    foreach p [dict get $covered_by $site] {
      dict incr hits $p -1
    }
  }
}
set sites {}
foreach site $kept {
  lappend sites [list [lindex $site_x $site] [lindex $site_y $site]]
}
set sites [lsort -real -index 1 [lsort -real -index 0 $sites]]

set spare_total [expr { [llength $sites] * $group_area }]
set spare_cap [expr { 0.02 * $standard_area }]
utl::info FLW 104 "$registers registers and [expr { $points - $registers }] memory port-0 pins need a group within\
  $spare_radius um; $grid_sites grid sites, [llength $hard_points] points beyond every grid site"
utl::info FLW 105 "[llength $sites] spare groups of $group_cells cells, [format %.1f $group_area] um2 each:\
  [join $group_text {, }]"
utl::info FLW 106 "spare area [format %.0f $spare_total] um2,\
  [format %.2f [expr { 100.0 * $spare_total / $standard_area }]]% of [format %.0f $standard_area] um2 of standard cells\
  (fill, decap and taps excluded), cap 2%"
if { $spare_total > $spare_cap } {
  utl::error FLW 107 "spare area [format %.0f $spare_total] um2 is over 2% of the standard cells"
}

# PLACEMENT AND TIES
# Each group is packed into short rows next to its site, on free rows only, nearest row first,
# and legalization finds each cell its final place. The tie's low output holds every input of
# the group, the flops' clock, data, scan and reset included, so the flops sit in reset.
set pack_width 32.0
set tie_nets {}
set kept_cells {}
set group 0
foreach site $sites {
  lassign $site sx sy
  set label [format g%02d $group]
  set cells {}
  foreach { type master_name count } $spare_types {
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${label}_$type$index]
      lappend cells $inst
      if { $type ne "flop" } {
        lappend kept_cells [$inst getName]
      }
    }
  }

  set rows_used {}
  set row_offset 0
  set pending $cells
  set home [spare_row_of $sy]
  while { [llength $pending] > 0 && $row_offset < 40 } {
    foreach index [list [expr { $home + $row_offset }] [expr { $home - $row_offset }]] {
      if { [llength $pending] == 0 || [lsearch -exact $rows_used $index] >= 0 || ![dict exists $row_orient $index] } {
        continue
      }
      lappend rows_used $index
      set y [expr { [lindex $core_box 1] + $index * $row_height }]
      set width 0.0
      set row_cells {}
      foreach inst $pending {
        set cell_width [expr { [spare_microns [[$inst getMaster] getWidth]] + 2 * $site_width }]
        if { $width > 0 && $width + $cell_width > $pack_width } {
          break
        }
        lappend row_cells $inst
        set width [expr { $width + $cell_width }]
      }
      # A site beside a macro or a blockage may have no free span centred on it, so the span
      # slides along the row by up to a few tens of microns.
      set centre [expr { max([lindex $core_box 0], min($sx - $width / 2, [lindex $core_box 2] - $width)) }]
      set x0 {}
      foreach shift {0 -4 4 -8 8 -12 12 -16 16 -20 20 -24 24 -28 28 -32 32 -36 36 -40 40} {
        set start [expr { $centre + $shift }]
        set start [expr { [lindex $core_box 0] + round(($start - [lindex $core_box 0]) / $site_width) * $site_width }]
        if { $start >= [lindex $core_box 0] && $start + $width <= [lindex $core_box 2] && \
             [spare_free $start [expr { $start + $width }] [expr { $y + $row_height / 2 }]] } {
          set x0 $start
          break
        }
      }
      if { $x0 eq {} } {
        continue
      }
      set x [expr { $x0 + $site_width }]
      foreach inst $row_cells {
        $inst setOrient [dict get $row_orient $index]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        set x [expr { $x + [spare_microns [[$inst getMaster] getWidth]] + 2 * $site_width }]
      }
      set pending [lrange $pending [llength $row_cells] end]
    }
    incr row_offset
  }
  if { [llength $pending] > 0 } {
    utl::error FLW 108 "no free rows near $label at ([format %.1f $sx], [format %.1f $sy])"
  }

  set tie [$block findInst spare_${label}_${spare_tie_type}0]
  set net [odb::dbNet_create $block spare_${label}_tie]
  [$tie findITerm $spare_tie_pin] connect $net
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $net
      }
    }
  }
  lappend tie_nets [$net getName]
  incr group
}

# Repair must never buffer, size or remove a spare or its tie. The flops stay free, since a
# flop that must not be touched stops the clock tree builder.
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $tie_nets]
global_connect

set group 0
foreach site $sites {
  puts [format "spare group g%02d at (%.1f, %.1f) um" $group {*}$site]
  incr group
}
utl::info FLW 109 "[llength $sites] spare groups placed, [expr { [llength $sites] * $group_cells }] cells,\
  [llength $tie_nets] tie nets kept from repair"
