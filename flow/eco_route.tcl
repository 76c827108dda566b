set flow_dir [file dirname [info script]]
read_db $::env(ECO_REPAIR_ODB)
set block [ord::get_db_block]

# START CELLS
source $flow_dir/eco_start.tcl
set start [eco_read_start]

proc set_start_status { status } {
  global block start
  foreach inst [$block getInsts] {
    if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED} } {
      $inst setPlacementStatus $status
    }
  }
}

# CHANGED NETS
# Every changed net is routed again; the rest keep their wires.
set changed [eco_changed_nets $start]

# GLOBAL ROUTING
# In an incremental session the global routes of the changed nets are made again, and touching
# one pin of each marks it; the old wires of these nets are then removed for the router.
source $flow_dir/fastroute.tcl
global_route -start_incremental
set rerouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  lappend rerouted $net
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(ECO_REPORTS)/congestion_eco.rpt
foreach net $rerouted {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 90 "[llength $rerouted] nets routed again"
set handle [open $::env(ECO_REROUTED) w]
foreach net $rerouted {
  puts $handle [$net getName]
}
close $handle

# DETAILED ROUTING
# Antenna repair adds diodes beside the start cells, which stay locked, and each round of it is
# routed again, three rounds at most.
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas]
  utl::info FLW 91 "antenna round $round: $violations nets over the ratio"
  if { $violations == 0 } {
    break
  }
  set_start_status LOCKED
  repair_antennas
  set_start_status PLACED
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

# The router's antenna diodes take the ECO's prefix too.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] && ![string match $::env(ECO_PREFIX)* $name] && [$inst findITerm SCD] eq "NULL" } {
    $inst rename $::env(ECO_PREFIX)$name
  }
}

# FILLERS
# The start's fillers come back wherever no new cell stands, and new fillers close the gaps.
set taken [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
set handle [open $::env(ECO_FILLERS) r]
while { [gets $handle line] >= 0 } {
  lassign [split $line \t] name master x y orient
  set master_object [[ord::get_db] findMaster $master]
  set right [expr { $x + [$master_object getWidth] }]
  set free 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { [lindex $span 0] < $right && $x < [lindex $span 1] } {
        set free 0
        break
      }
    }
  }
  if { !$free } {
    incr dropped
    continue
  }
  set filler [odb::dbInst_create $block $master_object $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  $filler setPlacementStatus PLACED
  incr restored
}
close $handle
utl::info FLW 92 "$restored fillers of the start put back, $dropped under new cells left out"
filler_placement -prefix $::env(ECO_PREFIX)fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_check_start $start

# RESULTS
write_db $::env(ECO_ODB)
write_verilog -include_pwr_gnd $::env(ECO_PHYSICAL_NETLIST)

# The final step removes the routing blockages from its DEF, as for the release; this one keeps
# them, for the floorplan check of the keep-out.
write_def $::env(ECO_DEF)
