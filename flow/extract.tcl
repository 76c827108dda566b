# DESIGN
foreach lef $::env(PARASITICS_LEFS) {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)

# CUT RESISTANCE
# The technology LEF has no resistance on contacts and vias, which would then extract as shorts.
# Every corner takes the kit's typical values, as the sign-off extraction does.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(PARASITICS_CORNER)
extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
write_spef $::env(PARASITICS_SPEF)
