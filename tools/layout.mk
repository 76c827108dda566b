# PLACE AND ROUTE
# The layout runs OpenROAD-flow-scripts stage by stage with laypnr in place of
# openroad. flow/config.mk holds the settings and flow/*.tcl the hooks.

LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_DIR ?= build/layout
LAYOUT_CONFIG ?= flow/config.mk
# A grade built in release 1.0's footprint names the release's generated floorplan folder here.
FLOORPLAN_FROM ?=
SYNTH_NETLIST ?= build/synth/cfr.v
FUNC_SDC ?= constraints/cfr_func.sdc
SCAN_CAPTURE_SDC ?= constraints/cfr_scan_capture.sdc
LAYOUT_THREADS ?= 8
LAYOUT_PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

LAYOUT_ABS := $(abspath $(LAYOUT_DIR))
LAYOUT_RESULTS := $(LAYOUT_ABS)/results/sky130hd/cfr/base
LAYOUT_LOGS := $(LAYOUT_ABS)/logs/sky130hd/cfr/base
LAYOUT_REPORTS := $(LAYOUT_ABS)/reports/sky130hd/cfr/base
LAYOUT_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
LAYOUT_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LAYOUT_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
LAYOUT_MACRO_LEFS := $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_ABS)/macros/$(m).lef)

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
	WORK_HOME=$(LAYOUT_ABS) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	FUNC_SDC=$(abspath $(FUNC_SDC)) \
	LAYOUT_DIR=$(LAYOUT_ABS) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS)

# $(call LAYOUT_SCRIPT,script,log name,variables)
LAYOUT_SCRIPT = $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3)

# $(call LAYOUT_DEF,stage): the DEF beside a stage's database, for OpenROAD and the checks
LAYOUT_DEF = ODB_FILE=$(LAYOUT_RESULTS)/$(1).odb DEF_FILE=$(LAYOUT_RESULTS)/$(1).def \
	$(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $(FLOW_HOME)/scripts/write_def.tcl \
	> $(LAYOUT_LOGS)/$(1)_def.log 2>&1

# $(call LAYOUT_NETLIST,stage): the stage's netlist without physical cells
LAYOUT_NETLIST = ODB_FILE=$(LAYOUT_RESULTS)/$(1).odb VERILOG_FILE=$(LAYOUT_RESULTS)/$(1).v \
	$(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $(abspath flow/write_netlist.tcl) \
	> $(LAYOUT_LOGS)/$(1)_netlist.log 2>&1

.PHONY: layout-views floorplan place place-ci cts route final gds layout-timing layout-picture layout-congestion \
	check-floorplan check-floorplan-bad

# RUN-TIME MACRO VIEWS
layout-views: $(LAYOUT_ABS)/macros/.done
$(LAYOUT_ABS)/macros/.done: flow/macro_views.py
	$(LAYOUT_PYTHON) flow/macro_views.py --out-dir $(LAYOUT_ABS)/macros \
		--lef $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_DIR)/lef/$(m).lef) \
		--lib $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
	touch $@

# FLOORPLAN
ifeq ($(FLOORPLAN_FROM),)
$(LAYOUT_ABS)/gen/floorplan.tcl: flow/floorplan.py $(SYNTH_NETLIST) $(LAYOUT_ABS)/macros/.done
	$(LAYOUT_PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --out-dir $(LAYOUT_ABS)/gen \
		--cell-lef $(LAYOUT_CELL_LEF) --macro-lef $(LAYOUT_MACRO_LEFS)
else
# The outline, rows, macros, blockages and pins come from the release's floorplan script as it
# stands, never from this netlist's area.
.PHONY: $(LAYOUT_ABS)/gen/floorplan.tcl
$(LAYOUT_ABS)/gen/floorplan.tcl: $(LAYOUT_ABS)/macros/.done
	mkdir -p $(@D)
	cp $(FLOORPLAN_FROM)/floorplan.tcl $(FLOORPLAN_FROM)/floorplan.mk $(FLOORPLAN_FROM)/floorplan.json $(@D)/
endif

floorplan: $(LAYOUT_ABS)/gen/floorplan.tcl
	rm -rf $(LAYOUT_RESULTS) $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth
	$(call LAYOUT_SCRIPT,flow/check_constraints.tcl,1_check_constraints,CHECK_ODB=1_synth.odb)
	$(LAYOUT_FLOW) do-floorplan
	$(call LAYOUT_DEF,2_floorplan)

# PLACEMENT
place:
	$(LAYOUT_FLOW) do-place
	$(call LAYOUT_DEF,3_place)
	$(call LAYOUT_NETLIST,3_place)
	$(call LAYOUT_SCRIPT,flow/check_constraints.tcl,3_check_constraints,CHECK_ODB=3_place.odb)
	cp $(LAYOUT_ABS)/chains.json $(LAYOUT_RESULTS)/3_chains.json

check-floorplan:
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(LAYOUT_RESULTS)/3_place.def \
		--netlist $(SYNTH_NETLIST) --chains $(LAYOUT_RESULTS)/3_chains.json \
		--settings flow/config.mk $(LAYOUT_CONFIG) $(LAYOUT_ABS)/gen/floorplan.mk $(CHECK_FLOORPLAN_OPTIONS) \
		--cell-lef $(LAYOUT_CELL_LEF) --macro-lef $(LAYOUT_MACRO_LEFS)

place-ci: floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place check-floorplan

# CLOCK TREE AND ROUTING
cts:
	$(LAYOUT_FLOW) do-cts
	$(call LAYOUT_SCRIPT,flow/scan_hold.tcl,4_scan_hold, \
		HOLD_ODB=4_cts.odb HOLD_PARASITICS=placement SCAN_SDC=$(abspath $(SCAN_CAPTURE_SDC)))
	$(call LAYOUT_DEF,4_cts)

# Scan-mode hold is repaired once more on the global routes, in a session of its own, since
# the flow's stages carry the functional constraints only.
route:
	$(LAYOUT_FLOW) do-5_1_grt
	$(call LAYOUT_SCRIPT,flow/scan_hold.tcl,5_1_scan_hold, \
		HOLD_ODB=5_1_grt.odb HOLD_PARASITICS=global_routing SCAN_SDC=$(abspath $(SCAN_CAPTURE_SDC)))
	grep 'GRT-9010\|GRT-9038\|overflow' $(LAYOUT_LOGS)/5_1_scan_hold.log | tail -n 2
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call LAYOUT_DEF,5_route)

final:
	$(LAYOUT_FLOW) do-final

gds:
	$(LAYOUT_FLOW) do-gds

# REPORTS
LAYOUT_REPORT_STAGE ?= 3_place
layout-timing:
	$(call LAYOUT_SCRIPT,flow/report_timing.tcl,$(LAYOUT_REPORT_STAGE)_timing, \
		TIMING_ODB=$(LAYOUT_REPORT_STAGE).odb TIMING_SDC=$(LAYOUT_REPORT_STAGE).sdc \
		TIMING_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_REPORT_STAGE)_timing.rpt)

layout-picture:
	$(KLAYOUT_PYTHON) flow/picture.py --def $(LAYOUT_RESULTS)/$(LAYOUT_REPORT_STAGE).def \
		--lef $(LAYOUT_CELL_LEF) $(LAYOUT_MACRO_LEFS) --width 800 --out doc/layout.png

# The global routes before detailed routing, with every overflowed gcell edge in red.
layout-congestion:
	$(KLAYOUT_PYTHON) flow/picture.py --def $(LAYOUT_RESULTS)/5_route.def \
		--lef $(LAYOUT_CELL_LEF) $(LAYOUT_MACRO_LEFS) --width 800 --out runs/congestion.png \
		--congestion $(LAYOUT_REPORTS)/congestion_scan_hold.rpt

# The floorplan check must find faults in the bad case, which breaks each rule
# once; a crash of the check does not count as finding them.
LAYOUT_BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad:
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(LAYOUT_BAD_CASE)/cfr.def \
		--netlist $(LAYOUT_BAD_CASE)/cfr.v --chains $(LAYOUT_BAD_CASE)/chains.json \
		--settings $(LAYOUT_BAD_CASE)/config.mk $(LAYOUT_BAD_CASE)/floorplan.mk \
		--cell-lef $(LAYOUT_CELL_LEF) \
		--macro-lef $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_DIR)/lef/$(m).lef) \
		> $(LAYOUT_ABS)/check_floorplan_bad.txt; test $$? -eq 1
	cat $(LAYOUT_ABS)/check_floorplan_bad.txt
	grep -q '^check_floorplan: [1-9][0-9]* faults' $(LAYOUT_ABS)/check_floorplan_bad.txt
