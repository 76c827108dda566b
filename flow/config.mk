export DESIGN_NAME = cfr
export DESIGN_NICKNAME = cfr
export PLATFORM = sky130hd

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
LAYOUT_DIR ?= $(PROJECT_DIR)/build/layout
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/cfr.v
FUNC_SDC ?= $(PROJECT_DIR)/constraints/cfr_func.sdc

# INPUTS
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FUNC_SDC)
# The stock flow drops SDC_FILE after synthesis, so the hooks that read the
# constraints again find them under a name of their own.
export FLOW_SDC_FILE = $(FUNC_SDC)

# LIBRARIES
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_VIEW_DIR = $(LAYOUT_DIR)/macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(MACRO_VIEW_DIR)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
SRAM_LIBS = $(foreach m,$(SRAMS),$(MACRO_VIEW_DIR)/$(m)_TT_1p8V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# FLOORPLAN
include $(LAYOUT_DIR)/gen/floorplan.mk
export FOOTPRINT_TCL = $(LAYOUT_DIR)/gen/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/check_macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MACRO_PLACE_HALO = 2 2
export TIE_SEPARATION = 5

# PLACEMENT
# Repair leaves part of each slew and capacitance limit for the wires that
# routing adds after it; sign-off's extraction read up to 13% more slew than
# the flow's estimate with a 20% margin.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# At a density of 0.60 the placer packed the whole datapath into the middle
# band, which overflowed there, and left the band south of the pulse tables
# empty (run L18); at 0.50 the CPGs, cancellation and FIFO sit south of them.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/check_grid.tcl

# CLOCK TREE
# The trees are built from inverter pairs, which give less delay per level
# than buffers; the clock inverters have matched rise and fall. The skew bound
# is half the specification's 0.6 ns, leaving the rest to routing, extraction
# and derates, since without a bound the builder spends skew on timing. The
# builder's own clustering and slew aim keep the typical clock-pin slew under
# the 150 ps limit; a tighter slew aim added up to 1.2 ns of insertion (L18b).
CLOCK_INVERTERS = sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8 \
	sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16 \
	sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export CTS_ARGS = -buf_list {$(CLOCK_INVERTERS)} -max_skew 0.3 -apply_ndr half
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/padding.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl
