# RELEASE 1.4
# gatesyn synthesizes release 1.4's sources for each grade with the grade's constraints and effort,
# eqcheck proves each netlist against the sources it came from, and laypnr lays out both grades
# with the stock flow in release 1.0's footprint. The metal trial's sources are synthesized the
# same way for its sign-off; its layout is an ECO stage on the 75 MHz layout. The sources' names
# are set in mk/r14_sources.mk and the Makefile, so the names below are expanded late.

R14_SYNTH_SCRIPT := tools/synth_r14.tcl
R14_THREADS ?= 8
R14_75_DIR := build/r14
R14_90_DIR := build/r14_90
R14_SDC_DIR_75 := constraints
R14_SDC_DIR_90 := constraints/grade90
R14_EFFORT_75 := default
R14_EFFORT_90 := high
R14_CONFIG_75 := flow/r14/config.mk
R14_CONFIG_90 := flow/r14/config_90.mk

# $(call r14_synth,sources,folder,sdc,grade,effort)
define r14_synth
	+rtl="$$(ls $(1)/rtl/*.sv | LC_ALL=C sort)"; \
	key=$$({ cat $$rtl $(R14_SYNTH_SCRIPT) $(3); printf '%s\n' '$(N_CPG) $(4) $(5)'; \
		$(GATESYN) --version; } | sha256sum | cut -c1-16); \
	if [ ! -e $(2)/synth/key-$$key ]; then \
		rm -rf $(2)/synth && mkdir -p $(2)/synth/rtl && cp $$rtl $(2)/synth/rtl/ && \
		$(GATESYN) --run-record $(2)/synth/run.json $(R14_SYNTH_SCRIPT) $(2)/synth $(N_CPG) $(3) $(4) $(5) \
			$$(ls $(2)/synth/rtl/*.sv | LC_ALL=C sort) > $(2)/synth/synth.log 2>&1 \
			|| { tail -n 20 $(2)/synth/synth.log; exit 1; }; \
		grep -h 'FLOW-04[0-4]\|PROOF-001' $(2)/synth/synth.log; \
		cat $(2)/synth/counts.txt; \
		touch $(2)/synth/key-$$key; \
	fi
endef

# $(call r14_equiv,folder,grade)
define r14_equiv
	+key=$$({ ls $(1)/synth/key-*; cat tools/eqcheck.yaml tools/strip_ports.py; $(EQCHECK) --version; } \
		| sha256sum | cut -c1-16); \
	if [ ! -e $(1)/eq/key-$$key ]; then \
		$(MAKE) --no-print-directory equiv-run-r14 R14_EQ_FOLDER=$(1) R14_EQ_GRADE=$(2) && touch $(1)/eq/key-$$key; \
	fi
endef

.PHONY: r14-synth r14-90-synth r14-metal-synth r14-equiv r14-90-equiv r14-metal-equiv equiv-run-r14 \
	r14-layout r14-90-layout

r14-synth: r14-source
	$(call r14_synth,$(R14_SRC),$(R14_75_DIR),$(R14_SDC_DIR_75)/cfr_func.sdc,75,$(R14_EFFORT_75))

r14-90-synth: r14-source
	$(call r14_synth,$(R14_SRC),$(R14_90_DIR),$(R14_SDC_DIR_90)/cfr_func.sdc,90,$(R14_EFFORT_90))

r14-metal-synth: r14-metal-source
	$(call r14_synth,$(R14_METAL_SRC),$(R14_METAL_DIR),$(R14_SDC_DIR_75)/cfr_func.sdc,75,$(R14_EFFORT_75))

r14-equiv: r14-synth
	$(call r14_equiv,$(R14_75_DIR),75)

r14-90-equiv: r14-90-synth
	$(call r14_equiv,$(R14_90_DIR),90)

r14-metal-equiv: r14-metal-synth
	$(call r14_equiv,$(R14_METAL_DIR),75)

equiv-run-r14: SYNTH_DIR = $(R14_EQ_FOLDER)/synth
equiv-run-r14: SYNTH_COPY = $(sort $(wildcard $(R14_EQ_FOLDER)/synth/rtl/*.sv))
equiv-run-r14: EQ_DIR = $(R14_EQ_FOLDER)/eq
equiv-run-r14: EQ_NETLIST = $(R14_EQ_FOLDER)/synth/cfr.v
equiv-run-r14: EQ_REF_OPTIONS = -D CFR_GRADE=$(R14_EQ_GRADE)
equiv-run-r14:
	$(run_eqcheck)

# LAYOUT
# Each grade runs the layout stages in a folder of its own with its netlist, settings and functional
# constraints, from release 1.0's floorplan script; the key adds the release's files and that script.
# The metal trial's script only reads the finished layout.
R14_LAYOUT_KEY_INPUTS = $(filter-out flow/r14/metal_eco.tcl,$(sort $(wildcard flow/r14/*))) $(LAYOUT_ABS)/gen/floorplan.tcl
R14_LAYOUT_VARS_75 = LAYOUT_DIR=$(R14_75_DIR)/layout SYNTH_NETLIST=$(R14_75_DIR)/synth/cfr.v \
	FUNC_SDC=$(R14_SDC_DIR_75)/cfr_func.sdc LAYOUT_CONFIG=$(R14_CONFIG_75) \
	FLOORPLAN_FROM=$(LAYOUT_ABS)/gen LAYOUT_THREADS=$(R14_THREADS) \
	LAYOUT_EXTRA_KEY_INPUTS="$(R14_LAYOUT_KEY_INPUTS)"
R14_LAYOUT_VARS_90 = LAYOUT_DIR=$(R14_90_DIR)/layout SYNTH_NETLIST=$(R14_90_DIR)/synth/cfr.v \
	FUNC_SDC=$(R14_SDC_DIR_90)/cfr_func.sdc LAYOUT_CONFIG=$(R14_CONFIG_90) \
	FLOORPLAN_FROM=$(LAYOUT_ABS)/gen LAYOUT_THREADS=$(R14_THREADS) \
	LAYOUT_EXTRA_KEY_INPUTS="$(R14_LAYOUT_KEY_INPUTS) $(sort $(wildcard flow/grade90/*) $(wildcard $(R14_SDC_DIR_90)/*.sdc))"

# The release layout is built first, since both grades take its floorplan; a working run on a
# built release may leave this empty.
R14_NEEDS ?= layout

r14-layout: r14-synth $(R14_NEEDS)
	$(MAKE) --no-print-directory layout $(R14_LAYOUT_VARS_75)

r14-90-layout: r14-90-synth $(R14_NEEDS)
	$(MAKE) --no-print-directory layout $(R14_LAYOUT_VARS_90)

# METAL-ONLY TRIAL
# laypnr moves METAL bit 0 of REVISION to the high output of its tie cell on the routed 75 MHz
# database and routes the touched net again; the stock final step then extracts and reports, and
# the GDS step merges the kit's and the SRAMs' layouts, as for the ECOs. The stage is redone when
# the 75 MHz layout or one of its own files changes.
R14_METAL_LAYOUT = $(R14_METAL_DIR)/layout
R14_METAL_WORK = $(R14_METAL_LAYOUT)/work
R14_METAL_OUT = $(R14_METAL_LAYOUT)/final
R14_METAL_RESULTS = $(R14_METAL_LAYOUT)/results/sky130hd/cfr/metal
R14_METAL_TIE := u_regs.u_revision.g_bit[0].u_tie.u_cell
R14_METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(R14_CONFIG_75)) WORK_HOME=$(abspath $(R14_METAL_LAYOUT)) FLOW_VARIANT=metal \
	SYNTH_NETLIST=$(abspath $(R14_METAL_DIR)/synth/cfr.v) FUNC_SDC=$(abspath $(R14_SDC_DIR_75)/cfr_func.sdc) \
	LAYOUT_DIR=$(abspath $(R14_75_DIR)/layout) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(R14_THREADS)

.PHONY: r14-metal-layout
r14-metal-layout: r14-layout r14-metal-synth
	+key=$$({ ls $(R14_75_DIR)/layout/key-*; cat flow/r14/metal_eco.tcl flow/fastroute.tcl flow/r14/*.mk tools/r14.mk; } \
		| sha256sum | cut -c1-16); \
	if [ ! -e $(R14_METAL_LAYOUT)/key-$$key ]; then \
		rm -rf $(R14_METAL_LAYOUT) && mkdir -p $(R14_METAL_WORK)/logs $(R14_METAL_WORK)/reports $(R14_METAL_RESULTS) \
			$(R14_METAL_OUT) && \
		METAL_START_ODB=$(R14_RESULTS_75)/6_final.odb METAL_TIE='$(R14_METAL_TIE)' METAL_FROM_PIN=LO METAL_TO_PIN=HI \
			METAL_REPORTS=$(R14_METAL_WORK)/reports METAL_ODB=$(R14_METAL_WORK)/1_metal.odb \
			PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
			$(LAYPNR) -exit -no_init -threads $(R14_THREADS) flow/r14/metal_eco.tcl \
			> $(R14_METAL_WORK)/logs/1_metal.log 2>&1 || { tail -n 20 $(R14_METAL_WORK)/logs/1_metal.log; exit 1; }; \
		grep -h 'FLW-06[0-9]\|DRT-0199' $(R14_METAL_WORK)/logs/1_metal.log; \
		cp $(R14_METAL_WORK)/1_metal.odb $(R14_METAL_RESULTS)/6_1_fill.odb && \
		cp $(R14_SDC_DIR_75)/cfr_func.sdc $(R14_METAL_RESULTS)/6_1_fill.sdc && \
		$(R14_METAL_FLOW) do-6_report do-gds > $(R14_METAL_WORK)/logs/6_final.log 2>&1 \
			|| { tail -n 20 $(R14_METAL_WORK)/logs/6_final.log; exit 1; }; \
		for suffix in odb def v gds; do cp $(R14_METAL_RESULTS)/6_final.$$suffix $(R14_METAL_OUT)/cfr.$$suffix || exit 1; done; \
		cp $(R14_RESULTS_75)/3_chains.json $(R14_METAL_OUT)/chains.json && \
		touch $(R14_METAL_LAYOUT)/key-$$key; \
	fi
