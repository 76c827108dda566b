source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_cell [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_spacing 400.0

# CLOCK GATES ON CLK_CORE
# Every clk_core leaf group sits behind one clock gate, and these gates are
# the taps of the trunk.
set port [$block findBTerm clk_core]
set root_net [$port getNet]
set gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { ![string match *sdlclkp* [[$inst getMaster] getName]] } {
    utl::error FLW 60 "[$inst getName] hangs on clk_core below no clock gate"
  }
  lappend gates $inst
}

proc sink_centroid { net } {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $count]
}

# TRUNK GEOMETRY
# The spine runs east to west through the weighted middle of the leaf groups
# and is cut into taps at most 400 um apart.
set weight 0
set spine_y 0.0
set x_min 1e12
set x_max -1e12
foreach gate $gates {
  lassign [sink_centroid [[$gate findITerm GCLK] getNet]] x y count
  dict set centroid [$gate getName] $x
  set spine_y [expr { $spine_y + $y * $count }]
  incr weight $count
  set x_min [expr { min($x_min, $x) }]
  set x_max [expr { max($x_max, $x) }]
}
set spine_y [expr { round($spine_y / $weight) }]
set span [expr { max($x_max - $x_min, 1) }]
set tap_count [expr { max(1, int(ceil($span / [ord::microns_to_dbu $tap_spacing]))) }]

proc place_at { inst x y } {
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
}

proc new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ROOT AND SPINE
set core [$block getCoreArea]
set pin_box [$port getBBox]
set root [odb::dbInst_create $block $trunk_cell clk_core_root]
[$root findITerm A] connect $root_net
set trunk_net [new_clock_net clk_core_trunk]
[$root findITerm X] connect $trunk_net
place_at $root [$pin_box xMin] [expr { [$core yMax] - [ord::microns_to_dbu 10] }]

set spine [odb::dbInst_create $block $trunk_cell clk_core_spine]
[$spine findITerm A] connect $trunk_net
set spine_net [new_clock_net clk_core_spine]
[$spine findITerm X] connect $spine_net
place_at $spine [expr { ($x_min + $x_max) / 2 }] $spine_y

# TAPS
# The gates sit on the spine at the tap nearest their group, with no buffer
# of their own, so that the spine reaches every gate at the same time.
set tap_nets {}
set trunk_nets [list $trunk_net $spine_net]
foreach gate $gates {
  set x [dict get $centroid [$gate getName]]
  set tap [expr { min($tap_count - 1, int(($x - $x_min) / $span * $tap_count)) }]
  set tap_x [expr { $x_min + ($tap + 0.5) * $span / $tap_count }]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $spine_net
  place_at $gate $tap_x [expr { $spine_y - [ord::microns_to_dbu 5] }]
  lappend tap_nets [[$gate findITerm GCLK] getNet]
}
global_connect

# The trunk is routed double width at double spacing on met3 and met4.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE BUILDER NETS
# Only the nets behind the gates get trees, so the trunk stays as placed. A
# gate behind a tap gate gets its own net listed too, since the tree builder
# stops at gates. clk_dac and clk_reg get their trees from the port.
proc tree_nets_below { net } {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match *sdlclkp* [[$inst getMaster] getName]] } {
      lappend nets {*}[tree_nets_below [[$inst findITerm GCLK] getNet]]
    }
  }
  return $nets
}
set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets {*}[tree_nets_below $net]
}
foreach name {clk_dac clk_reg} {
  lappend tree_nets [[[$block findBTerm $name] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets]
utl::info FLW 61 "clk_core trunk: [llength $gates] gates on $tap_count taps, spine at y [ord::dbu_to_microns $spine_y] um, [llength $tree_nets] tree nets"
