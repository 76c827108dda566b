# RELEASE 1.6
# gatesyn synthesizes release 1.6's sources for each grade with release 1.4's script, constraints
# and effort, eqcheck proves each netlist against its sources, and laypnr lays out both grades
# with the stock flow in release 1.0's footprint with the capture row moved south. Names from
# mk/r16_sources.mk are expanded late.

R16_THREADS ?= 8
R16_75_DIR := build/r16
R16_90_DIR := build/r16_90
R16_CONFIG_75 := flow/r16/config.mk
R16_CONFIG_90 := flow/r16/config_90.mk

.PHONY: r16-synth r16-90-synth r16-metal-synth r16-equiv r16-90-equiv r16-metal-equiv r16-layout r16-90-layout \
	r16-place

r16-synth: r16-source
	$(call r14_synth,$(R16_SRC),$(R16_75_DIR),$(R14_SDC_DIR_75)/cfr_func.sdc,75,$(R14_EFFORT_75))

r16-90-synth: r16-source
	$(call r14_synth,$(R16_SRC),$(R16_90_DIR),$(R14_SDC_DIR_90)/cfr_func.sdc,90,$(R14_EFFORT_90))

r16-metal-synth: r16-metal-source
	$(call r14_synth,$(R16_METAL_SRC),$(R16_METAL_DIR),$(R14_SDC_DIR_75)/cfr_func.sdc,75,$(R14_EFFORT_75))

r16-equiv: r16-synth
	$(call r14_equiv,$(R16_75_DIR),75)

r16-90-equiv: r16-90-synth
	$(call r14_equiv,$(R16_90_DIR),90)

r16-metal-equiv: r16-metal-synth
	$(call r14_equiv,$(R16_METAL_DIR),75)

# LAYOUT
# Both grades take release 1.0's floorplan script through flow/r16/footprint.tcl, which moves the
# capture row to the place in flow/r16/channel.json.
R16_LAYOUT_KEY_INPUTS = $(filter-out flow/r16/metal_eco.tcl flow/r16/metal_trial.txt flow/r16/gcell_dump.tcl,$(sort $(wildcard flow/r16/*))) \
	tools/r16_post_detail_route.tcl \
	$(filter-out flow/r14/metal_eco.tcl,$(sort $(wildcard flow/r14/*))) $(LAYOUT_ABS)/gen/floorplan.tcl
R16_LAYOUT_VARS_75 = LAYOUT_DIR=$(R16_75_DIR)/layout SYNTH_NETLIST=$(R16_75_DIR)/synth/cfr.v \
	FUNC_SDC=$(R14_SDC_DIR_75)/cfr_func.sdc LAYOUT_CONFIG=$(R16_CONFIG_75) \
	FLOORPLAN_FROM=$(LAYOUT_ABS)/gen LAYOUT_THREADS=$(R16_THREADS) \
	LAYOUT_EXTRA_KEY_INPUTS="$(R16_LAYOUT_KEY_INPUTS)"
R16_LAYOUT_VARS_90 = LAYOUT_DIR=$(R16_90_DIR)/layout SYNTH_NETLIST=$(R16_90_DIR)/synth/cfr.v \
	FUNC_SDC=$(R14_SDC_DIR_90)/cfr_func.sdc LAYOUT_CONFIG=$(R16_CONFIG_90) \
	FLOORPLAN_FROM=$(LAYOUT_ABS)/gen LAYOUT_THREADS=$(R16_THREADS) \
	LAYOUT_EXTRA_KEY_INPUTS="$(R16_LAYOUT_KEY_INPUTS) $(sort $(wildcard flow/grade90/*) $(wildcard $(R14_SDC_DIR_90)/*.sdc))"

r16-layout: r16-synth $(R14_NEEDS)
	$(MAKE) --no-print-directory layout $(R16_LAYOUT_VARS_75)

r16-90-layout: r16-90-synth $(R14_NEEDS)
	$(MAKE) --no-print-directory layout $(R16_LAYOUT_VARS_90)

# Placement alone, for continuous integration.
r16-place: r16-synth $(R14_NEEDS)
	$(MAKE) --no-print-directory place-ci $(R16_LAYOUT_VARS_75) \
		CHECK_FLOORPLAN_OPTIONS="--outline-from-release --north-channel $(R16_NORTH_CHANNEL)"

# CHANNEL MODEL
# The router's capacity and usage of every gcell, and the pins of every net, of a layout after the
# scan-mode hold repair; a second dump routes no net, which leaves what the grid and pins take.
# $(call r16_gcell_dump,results folder,out folder)
define r16_gcell_dump
	mkdir -p $(2)
	DUMP_ODB=$(1)/5_1_grt.odb DUMP_GCELLS=$(2)/gcells.txt DUMP_NETS=$(2)/nets.txt \
		$(LAYPNR) -exit -no_init -threads 2 flow/r16/gcell_dump.tcl > $(2)/dump.log 2>&1 \
		|| { tail -n 5 $(2)/dump.log; exit 1; }
	DUMP_SUPPLY=1 DUMP_ODB=$(1)/5_1_grt.odb DUMP_GCELLS=$(2)/supply.txt DUMP_NETS=/dev/null \
		$(LAYPNR) -exit -no_init -threads 2 flow/r16/gcell_dump.tcl > $(2)/supply.log 2>&1 \
		|| { tail -n 5 $(2)/supply.log; exit 1; }
endef

# The DEF of one stage's database, for the footprint comparison.
.PHONY: layout-stage-def
layout-stage-def:
	$(call LAYOUT_DEF,$(LAYOUT_STAGE))
