set flow_dir [file dirname [info script]]
source $flow_dir/eco_timing.tcl
set block [ord::get_db_block]

# START CELLS AND CHANGED NETS
source $flow_dir/eco_start.tcl
set start [eco_read_start]
set changed [eco_changed_nets $start]
set changed_file $::env(ECO_WORK)/changed_nets_$eco_mode.txt
set handle [open $changed_file w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle

# GLOBAL ROUTES
# An incremental session routes the changed nets again; touching one pin of each marks it.
source $flow_dir/fastroute.tcl
global_route -start_incremental
dict for {name flag} $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -allow_congestion

# PARASITICS
# The release's extraction, less the changed nets, which take the estimate of their routes.
set python [expr { [info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3" }]
foreach corner $eco_corners {
  puts [exec $python $flow_dir/eco_spef.py --drop $changed_file \
    --spef [string map [list {{corner}} $corner] $::env(ECO_SPEF)] \
    --out $::env(ECO_WORK)/unchanged_$corner.spef]
}
set ::env(ECO_SPEF) $::env(ECO_WORK)/unchanged_{corner}.spef
set ::env(ECO_ESTIMATE) 1
eco_read_parasitics
eco_read_constraints
eco_report_slack before

# THE START DESIGN STAYS
# Repair may add buffers and size the new cells only: every start cell, every clock net and every
# unchanged net is kept from it for the session.
set kept_insts {}
set kept_nets {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getSigType] eq "CLOCK" || ![dict exists $changed [$net getName]] } {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

# Start cells are locked too, since repair legalizes what it adds and would move neighbours.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# REPAIR
# The slew and capacitance margins and the hold margin are the release flow's.
source $flow_dir/padding.tcl
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

foreach inst $kept_insts {
  $inst setDoNotTouch 0
}

# Repair names its cells as the release flow did; they take the ECO's prefix.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] && ![string match $::env(ECO_PREFIX)* $name] && [$inst findITerm SCD] eq "NULL" } {
    $inst rename $::env(ECO_PREFIX)$name
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start [$inst getName]] } {
    lappend added $inst
  }
}
utl::info FLW 97 "[eco_leave_soft_blockages $added] new cells set out of soft blockages"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
eco_check_start $start

global_route -end_incremental -allow_congestion
eco_report_slack after
write_db $::env(ECO_ODB)
