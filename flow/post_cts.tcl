# The port budgets in the SDC count from the mean clock arrival, which exists
# only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The flow leaves scan_en free, so that the shift paths get their hold repair
# along with the functional ones. Sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
