source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_ODB)

# SCAN CAPTURE MODE
# The tester drives all three clock pins from one clock, so the crossings and
# the chain paths are timed for hold in the test modes only, with the tester
# clock's skew between the pins. The capture constraints time scan_en as an
# input, which covers the shift paths too.
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set routed [expr {$::env(HOLD_PARASITICS) eq "global_routing"}]
estimate_parasitics -$::env(HOLD_PARASITICS)

# HOLD REPAIR
source [file join [file dirname [info script]] padding.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {$routed} {
  global_route -start_incremental
}
detailed_placement
if {$routed} {
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_hold.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/$::env(HOLD_ODB)
