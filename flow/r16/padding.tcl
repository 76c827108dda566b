source [file join [file dirname [file normalize [info script]]] .. padding.tcl]
set block [ord::get_db_block]

# PADDING BY REGION
# The channel's rows were derived from the supply per row that release 1.4's layouts gave with a
# site of padding on each side of the channel's cells, so the channel keeps that padding. The
# middle band gave the channel 20.7 um, and its rows next to the macros' pin edges, where the
# write buses run along the band and the channels' nets turn into the band, were full while its
# middle was half used (runs T1 to W2). Its cells get a site on each side, and those within
# 13.8 um of a pin edge, the capture row's top included, get three. Spare groups stay packed, so
# that they keep their reach to the macros' port-0 pins.
set edge_reach [ord::microns_to_dbu 13.8]
set capture_bottom 1e12
set capture_top 0
set south_top 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [string match *u_capture* [$inst getName]] } {
    set capture_bottom [expr { min($capture_bottom, [$box yMin]) }]
    set capture_top [expr { max($capture_top, [$box yMax]) }]
  } else {
    set south_top [expr { max($south_top, [$box yMax]) }]
  }
}
set padding {channel {} band {} edge {}}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || ![[$inst getMaster] isCore] || [string match spare_* [$inst getName]] } {
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if { ($y >= $capture_top && $y < $capture_top + $edge_reach)
       || ($y < $capture_bottom && $y >= $capture_bottom - $edge_reach)
       || ($y >= $south_top - $edge_reach / 2 && $y < $south_top + $edge_reach) } {
    dict lappend padding edge [$inst getName]
  } elseif { $y >= $capture_top } {
    dict lappend padding channel [$inst getName]
  } elseif { $y < $capture_bottom && $y >= $south_top } {
    dict lappend padding band [$inst getName]
  }
}
foreach { region sites } {channel 1 band 1 edge 3} {
  set cells [dict get $padding $region]
  if { [llength $cells] > 0 } {
    set_placement_padding -instances [get_cells $cells] -left $sites -right $sites
  }
}
utl::info FLW 146 "padded: [llength [dict get $padding channel]] channel cells by 1 site,\
  [llength [dict get $padding band]] band cells by 1, [llength [dict get $padding edge]] pin-edge cells by 3"
