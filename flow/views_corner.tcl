# LIBRARIES
# One corner a session: with several loaded, every timing view would get the slow corner's
# clock-to-output and hide hold misses at the top.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# DESIGN
read_db $::env(VIEWS_DB)

# PARASITICS
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The port budgets are taken against the built tree. The constraints set output loads after the
# first reading, so the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# SUMMARY
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING MODEL
write_timing_model -library_name cfr_$::env(VIEWS_CORNER) -cell_name cfr $::env(VIEWS_LIB)
