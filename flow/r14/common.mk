# Settings that both release 1.4 grades add to their grade's flow. The floorplan is release 1.0's
# script as it stands, read through a wrapper that keeps the revision ties.

# FLOORPLAN
export R14_FLOORPLAN_TCL = $(LAYOUT_DIR)/gen/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/r14/footprint.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/r14/post_floorplan.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(if $(wildcard $(PROJECT_DIR)/flow/r14/post_global_place.tcl),$(PROJECT_DIR)/flow/r14/post_global_place.tcl,$(PROJECT_DIR)/flow/scan_stitch.tcl)
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/r14/padding.tcl
export R14_CHANNEL_PADDING ?= 1

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/r14/padding.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/r14/padding.tcl
