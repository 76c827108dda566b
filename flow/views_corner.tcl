# LIBRARIES
# One corner a session: with several loaded, every timing view would get the slow corner's
# clock-to-output and hide hold misses at the top.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# DESIGN AND PARASITICS
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The mode's stand-alone constraints resolved at this corner, without the input drivers. The
# constraints set output loads after the first reading, so the parasitics are read again.
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# SUMMARY
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING MODEL
write_timing_model -library_name cfr_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER) -cell_name cfr $::env(VIEWS_LIB)
