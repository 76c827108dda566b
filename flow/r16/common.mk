# Settings that both release 1.6 grades add to their grade's flow: release 1.0's footprint with
# the capture row moved south, release 1.4's revision ties, spare cells and register-channel padding.

# FLOORPLAN
export R14_FLOORPLAN_TCL = $(LAYOUT_DIR)/gen/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/r16/footprint.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/r16/post_floorplan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/r16/tapcell.tcl

# PLACEMENT
# Spare groups within 190 um of every register and port-0 pin, sited for 160 um so that
# legalization keeps the 30 um margin of release 1.4.
export SPARE_REACH = 190.0
export SPARE_RADIUS = 160.0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/r16/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/r16/padding.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/r16/pre_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/r16/padding.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/r16/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/r16_post_detail_route.tcl
