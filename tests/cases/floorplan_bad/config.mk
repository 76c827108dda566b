export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export FASTROUTE_TCL = $(PROJECT_DIR)/floorplan_bad/fastroute.tcl
