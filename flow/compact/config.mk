# The compact derivative runs release 1.0's flow, hooks and settings in its own floorplan, with
# release 1.4's revision ties and spare cells.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/config.mk

# FLOORPLAN
export R14_FLOORPLAN_TCL = $(LAYOUT_DIR)/gen/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/r14/footprint.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/compact/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/compact/post_detail_place.tcl

# ROUTING
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/compact/pre_detail_route.tcl
