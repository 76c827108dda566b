set block [ord::get_db_block]

# Rows under a box are cut back, so that no tap, rail or cell lands there.
proc cut_rows { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0 } {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set pieces {}
    if { [$box xMin] < $x0 } {
      lappend pieces [list [$box xMin] [expr { ($x0 - [$box xMin]) / $width }]]
    }
    if { [$box xMax] > $x1 } {
      set start [expr { [$box xMin] + (($x1 - [$box xMin] + $width - 1) / $width) * $width }]
      lappend pieces [list $start [expr { ([$box xMax] - $start) / $width }]]
    }
    set y [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
      lassign $piece x sites
      if { $sites > 0 } {
        odb::dbRow_create $block ${name}_[incr part] $site $x $y $orient HORIZONTAL $sites $width
      }
    }
    incr cut
  }
  return $cut
}

set guard NULL
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set guard [$blockage getBBox]
  }
}
set row_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match *u_capture* [$inst getName]] } {
    lappend row_macros $inst
  }
}
set row_macros [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $row_macros]

# WIRE-ONLY CHANNEL BETWEEN TABLES 1 AND 2
# The pulse-row channels carry only wires, and the one between tables 1 and 2, in the middle of
# the generators' crossings to the band, took 93 to 99% of its vertical tracks (R6 and runs N1);
# the others used a half or less. Its rows go, and with them the via stacks from the rails to the
# met4 straps, which held a third of its met2 tracks. The other channels keep their rows, where
# repair buffers the nets that cross the row in the west and spares stand (runs N6, K11).
set tables {}
foreach inst $row_macros {
  if { [string match *u_cpg_pool* [$inst getName]] } {
    lappend tables $inst
  }
}
set left [[lindex $tables 1] getBBox]
set right [[lindex $tables 2] getBBox]
set channel_rows [cut_rows [$left xMax] [expr { min([$left yMin], [$right yMin]) }] \
  [$right xMin] [expr { max([$left yMax], [$right yMax]) }]]

# STRIP UNDER THE DELAY LINE
# Every net from the delay line and the east pins to the south band passes the keep-out's
# north-west corner in the 61.86 um strip, whose wires filled 96 to 100% of its tracks there on
# release 1.4 and on the first runs of this release. No cell may stand in the strip's blocked
# parts, so their rows go, and with them the met1 rails that took a quarter of its met1 tracks.
# Under the delay line's read data pins the rows stay: those outputs need buffers beside them,
# or the wires to the south band load them past their capacitance limit (K1).
set strip_top [tcl::mathfunc::min {*}[lmap inst $row_macros { [$inst getBBox] yMin }]]
set delay [lindex $row_macros end]
set read_pins {}
foreach iterm [$delay getITerms] {
  if { [string match dout1* [[$iterm getMTerm] getName]] } {
    set box [$iterm getBBox]
    lappend read_pins [$box xMin] [$box xMax]
  }
}
set margin [ord::microns_to_dbu 10.0]
set read_west [expr { [tcl::mathfunc::min {*}$read_pins] - $margin }]
set read_east [expr { [tcl::mathfunc::max {*}$read_pins] + $margin }]
set strip_west [expr { [$guard xMin] - [ord::microns_to_dbu 91.0] }]
set strip_rows [cut_rows $strip_west [$guard yMax] $read_west $strip_top]
incr strip_rows [cut_rows $read_east [$guard yMax] [[$block getCoreArea] xMax] $strip_top]

utl::info FLW 147 "rows cut in the pulse row's channels ($channel_rows) and in the strip under the delay line ($strip_rows)"

source [file join [file dirname [file normalize [info script]]] .. tapcell.tcl]
