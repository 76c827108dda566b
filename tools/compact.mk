# RELEASE 1.5, THE COMPACT DERIVATIVE
# gatesyn synthesizes the derivative's sources with release 1.4's script and the 75 MHz constraints,
# eqcheck proves the netlist against them, and laypnr lays it out with the stock flow in the
# derivative's own floorplan. Names from mk/compact_sources.mk are expanded late.

COMPACT_THREADS ?= 8
COMPACT_CONFIG := flow/compact/config.mk

.PHONY: compact-synth compact-equiv compact-layout

compact-synth: compact-source
	$(call r14_synth,$(COMPACT_SRC),$(COMPACT_DIR),$(R14_SDC_DIR_75)/cfr_func.sdc,75,$(R14_EFFORT_75))

compact-equiv: compact-synth
	$(call r14_equiv,$(COMPACT_DIR),75)

# LAYOUT
# The derivative needs nothing from release 1.0's layout: its floorplan comes from its own
# generator and keep-out parameter, so it starts at once.
COMPACT_GEN = $(COMPACT_DIR)/gen
COMPACT_LAYOUT_KEY_INPUTS = $(filter-out flow/r14/metal_eco.tcl,$(sort $(wildcard flow/r14/*))) \
	$(sort $(wildcard flow/compact/*)) $(COMPACT_GEN)/floorplan.tcl
COMPACT_LAYOUT_VARS = LAYOUT_DIR=$(COMPACT_DIR)/layout SYNTH_NETLIST=$(COMPACT_DIR)/synth/cfr.v \
	FUNC_SDC=$(R14_SDC_DIR_75)/cfr_func.sdc LAYOUT_CONFIG=$(COMPACT_CONFIG) \
	FLOORPLAN_FROM=$(abspath $(COMPACT_GEN)) LAYOUT_THREADS=$(COMPACT_THREADS) \
	LAYOUT_EXTRA_KEY_INPUTS="$(COMPACT_LAYOUT_KEY_INPUTS)"

.PHONY: compact-floorplan
compact-floorplan: compact-synth
	$(MAKE) --no-print-directory layout-views LAYOUT_DIR=$(COMPACT_DIR)/layout
	$(LAYOUT_PYTHON) flow/compact/floorplan.py --netlist $(COMPACT_DIR)/synth/cfr.v --out-dir $(COMPACT_GEN) \
		--cell-lef $(LAYOUT_CELL_LEF) --keepout flow/compact/keepout.json --east-pins doc/east_pins.txt \
		--macro-lef $(foreach m,$(LAYOUT_SRAMS),$(abspath $(COMPACT_DIR)/layout)/macros/$(m).lef)

compact-layout: compact-floorplan
	$(MAKE) --no-print-directory layout $(COMPACT_LAYOUT_VARS)

# Placement alone, for continuous integration.
.PHONY: compact-place
compact-place: compact-floorplan
	$(MAKE) --no-print-directory floorplan place $(COMPACT_LAYOUT_VARS)

# METAL TRIAL ON THE DERIVATIVE
# The derivative's 24 revision ties are placed anew, so make signoff runs release 1.4's metal stage
# on its routed database: METAL bit 0 moves to the high output of its tie cell, laypnr routes the
# net again and refuses any added, removed, moved or changed cell, and the revision tie check reads
# 0x004B1501 from the changed netlist. The routed result is checked and not handed over.
COMPACT_METAL_DIR = $(COMPACT_DIR)/metal
.PHONY: compact-metal-check
compact-metal-check: compact-layout
	rm -rf $(COMPACT_METAL_DIR) && mkdir -p $(COMPACT_METAL_DIR)/reports
	METAL_START_ODB=$(abspath $(COMPACT_RESULTS))/6_final.odb METAL_TIE='$(R14_METAL_TIE)' \
		METAL_FROM_PIN=LO METAL_TO_PIN=HI METAL_REPORTS=$(abspath $(COMPACT_METAL_DIR))/reports \
		METAL_ODB=$(abspath $(COMPACT_METAL_DIR))/metal.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
		$(LAYPNR) -exit -no_init -threads $(COMPACT_THREADS) flow/r14/metal_eco.tcl \
		> $(COMPACT_METAL_DIR)/metal.log 2>&1 || { tail -n 20 $(COMPACT_METAL_DIR)/metal.log; exit 1; }
	grep -h 'FLW-006[0-9]' $(COMPACT_METAL_DIR)/metal.log
	grep 'DRT-0199' $(COMPACT_METAL_DIR)/metal.log | tail -n 1 | grep -q 'Number of violations = 0\.' \
		|| { echo "metal trial: the rerouted layout has routing violations"; exit 1; }
	grep -q 'FLW-0068\] .* cells, none added, removed, moved or changed' $(COMPACT_METAL_DIR)/metal.log
	ODB_FILE=$(abspath $(COMPACT_METAL_DIR))/metal.odb VERILOG_FILE=$(abspath $(COMPACT_METAL_DIR))/metal.v \
		$(LAYPNR) -exit -no_init -threads $(COMPACT_THREADS) flow/write_netlist.tcl > $(COMPACT_METAL_DIR)/netlist.log 2>&1
	$(CHECK_PYTHON) scripts/check_revision_ties.py $(COMPACT_METAL_DIR)/metal.v --grade 75 --base 0x15 --metal 1
	@echo "METAL TRIAL PASS: bit 0 moved on the derivative's routed layout, no cell changed, 0 routing violations"

# The abstract step must refuse a keep-out parameter that its obstructions do not cover.
.PHONY: compact-views-keepout-self-test
compact-views-keepout-self-test:
	mkdir -p build/checks_compact/views_keepout
	! VIEWS_KEEPOUT_SIDE=900 VIEWS_KEEPOUT_GUARD=20 VIEWS_DB=$(abspath $(COMPACT_RESULTS))/6_final.odb \
		VIEWS_WORK=build/checks_compact/views_keepout VIEWS_LEF=build/checks_compact/views_keepout/cfr.lef \
		$(LAYPNR) -exit -no_init -threads 1 flow/views.tcl > build/checks_compact/views_keepout/views.log 2>&1
	grep -q "keep-out obstructions do not cover the parameter's 900 um square" build/checks_compact/views_keepout/views.log
	@echo "ABSTRACT KEEP-OUT SELF-TEST PASS: a 900 um keep-out parameter is refused"
