export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export FASTROUTE_TCL = $(PROJECT_DIR)/compact_floorplan_bad/fastroute.tcl
