# CORNERS
set eco_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set eco_mode $::env(ECO_MODE)

# LIBRARIES
# The SRAMs have a typical view only, which every corner takes; these are the flow's run-time
# copies, whose slew limit on the address and mask pins is the plan's.
foreach corner $eco_corners {
  read_liberty $::env(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
}
foreach lib $::env(ECO_SRAM_LIBS) {
  read_liberty $lib
}

# DESIGN
if { [info exists ::env(ECO_TIMED_ODB)] } {
  read_db $::env(ECO_TIMED_ODB)
} else {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_TIMED_DEF)
}
set_mode $eco_mode
foreach corner $eco_corners {
  define_scene $corner -mode $eco_mode \
    -liberty [list $::env(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib {*}$::env(ECO_SRAM_LIBS)]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Nets that the extraction names keep its values; new and changed nets, which it lacks, take the
# estimate from their global routes.
proc eco_read_parasitics { } {
  global eco_corners
  if { [info exists ::env(ECO_ESTIMATE)] } {
    estimate_parasitics -global_routing
  }
  foreach corner $eco_corners {
    read_spef -corner $corner [string map [list {{corner}} $corner] $::env(ECO_SPEF)]
  }
}

# CONSTRAINTS
# The port budgets follow the built tree, so the constraints are read once the parasitics are in.
proc eco_read_constraints { } {
  global eco_mode
  set ::clock_tree_built 1
  read_sdc -mode $eco_mode $::env(ECO_SDC_DIR)/cfr_$eco_mode.sdc
  set_propagated_clock [all_clocks]
}

# REPORT
proc eco_report_slack { label } {
  global eco_corners eco_mode
  foreach corner $eco_corners {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    puts [format "eco timing %s %s %s setup %.3f hold %.3f" $label $eco_mode $corner $setup $hold]
  }
}
