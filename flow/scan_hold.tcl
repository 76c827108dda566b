source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_ODB)

# SCAN CAPTURE MODE
# The tester drives all three clock pins from one clock, so the crossings and
# the chain paths are timed for hold in the test modes only. The capture
# constraints time scan_en as an input, which covers the shift paths too.
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] padding.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(HOLD_ODB)
