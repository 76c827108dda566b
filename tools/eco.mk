# ECO SYNTHESIS
# gatesyn synthesizes the patched copy of the RTL with the release's script, constraints and
# options, so that the cones that the patch leaves alone come out as in the release netlist.
# The rules below build ECO 1 with the settings of this file. ECO 2 runs the same rules in a
# sub-make with its own settings (ECO2_VARS), so every setting of an ECO is a variable here.
# ECO_DIR and ECO_SRC are set in the Makefile after this file is read, so the names below are
# expanded late and the keys are worked out in the recipes.

ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/cfr.v
ECO_EQ_DIR = $(ECO_DIR)/eq

.PHONY: eco-synth eco-synth-run eco-equiv eco-equiv-keyed eco-equiv-run eco-layout eco-layout-run \
	eco-layout-report

eco-synth: eco-source
	+$(MAKE) --no-print-directory eco-synth-run

eco-synth-run:
	+rtl="$$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort)"; \
	key=$$({ cat $$rtl tools/synth.tcl $(SYNTH_SDC); printf '%s\n' '$(N_CPG)'; $(GATESYN) --version; } \
		| sha256sum | cut -c1-16); \
	if [ ! -e $(ECO_SYNTH_DIR)/key-$$key ]; then \
		rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)/rtl && cp $$rtl $(ECO_SYNTH_DIR)/rtl/ && \
		$(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(N_CPG) $(SYNTH_SDC) \
			$$(ls $(ECO_SYNTH_DIR)/rtl/*.sv | LC_ALL=C sort) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
			|| { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
		grep -h 'FLOW-040\|PROOF-001' $(ECO_SYNTH_DIR)/synth.log; \
		cat $(ECO_SYNTH_DIR)/counts.txt; \
		touch $(ECO_SYNTH_DIR)/key-$$key; \
	fi

# ECO EQUIVALENCE
# eqcheck proves the ECO netlist equal to the patched RTL as the release's equiv target does,
# once for each synthesis key.
eco-equiv: eco-synth
	+$(MAKE) --no-print-directory eco-equiv-keyed

eco-equiv-keyed:
	+key=$$({ ls $(ECO_SYNTH_DIR)/key-*; cat tools/eqcheck.yaml tools/strip_ports.py; $(EQCHECK) --version; } \
		| sha256sum | cut -c1-16); \
	if [ ! -e $(ECO_EQ_DIR)/key-$$key ]; then \
		$(MAKE) --no-print-directory eco-equiv-run && touch $(ECO_EQ_DIR)/key-$$key; \
	fi

eco-equiv-run: SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equiv-run: SYNTH_COPY = $(sort $(wildcard $(ECO_SYNTH_DIR)/rtl/*.sv))
eco-equiv-run: EQ_DIR = $(ECO_EQ_DIR)
eco-equiv-run: EQ_NETLIST = $(ECO_NETLIST)
eco-equiv-run:
	$(run_eqcheck)

# ECO LAYOUT
# laypnr runs the ECO's stages on a routed database, each stage a script in flow/ that saves its
# own database. A stage's key is a hash of the key before it and of its own scripts and settings,
# so a changed script starts the run again from its stage. The stock flow then writes the final
# database, DEF, netlist and merged GDS from the routed result, as it does for the release, under
# the flow variant that the ECO is named after. New cells and nets take that name as a prefix.
ECO_THREADS ?= 8
ECO_NAME = eco1
ECO_TITLE = ECO 1 on the release 1.0 layout
ECO_REGISTERS = eco/registers.txt
ECO_CONE_OPTIONS =
ECO_SCAN_OPTIONS =
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_WORK = $(ECO_LAYOUT_DIR)/work
ECO_OUT = $(ECO_LAYOUT_DIR)/final
ECO_PARASITICS_DIR = $(ECO_DIR)/parasitics
ECO_VARIANT = $(ECO_NAME)
ECO_RESULTS = $(abspath $(ECO_LAYOUT_DIR))/results/sky130hd/cfr/$(ECO_VARIANT)
RELEASE_PARASITICS_DIR := build/parasitics
ECO_MODES := func scan_shift scan_capture
ECO_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
ECO_CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_SETTING = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

# START
# The routed database that the ECO patches, with its synthesized and routed netlists, scan
# chains and extraction. The start key lists the stamps of the start's stages by name and the
# named key files by content.
ECO_START_NETLIST = $(SYNTH_NETLIST)
ECO_START_ROUTED = $(LAYOUT_RESULTS)/6_final
ECO_START_CHAINS = $(LAYOUT_RESULTS)/3_chains.json
ECO_START_PARASITICS = $(RELEASE_PARASITICS_DIR)
ECO_START_STAMPS = $(LAYOUT_DIR)/key-*
ECO_START_KEYS =

ECO_ENV = ECO_PREFIX=$(ECO_NAME)_ ECO_PLAN=$(ECO_WORK)/plan.txt ECO_CELLS=$(ECO_WORK)/cells.txt \
	ECO_START_CELLS=$(ECO_WORK)/start_cells.txt ECO_FILLERS=$(ECO_WORK)/fillers.txt ECO_RENAMED=$(ECO_WORK)/renamed.txt \
	ECO_TOUCHED="$(ECO_WORK)/touched_patch.txt $(ECO_WORK)/touched_scan.txt" \
	ECO_CELL_LIB_DIR=$(ECO_CELL_LIB_DIR) ECO_SRAM_LIBS="$(abspath $(SRAM_RUNTIME_LIBS))" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd ECO_SDC_DIR=constraints \
	HOLD_SLACK_MARGIN=$(call ECO_SETTING,HOLD_SLACK_MARGIN) SLEW_MARGIN=$(call ECO_SETTING,SLEW_MARGIN) \
	CAP_MARGIN=$(call ECO_SETTING,CAP_MARGIN) PYTHON_EXE=$(LAYOUT_PYTHON)
SRAM_RUNTIME_LIBS = $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_ABS)/macros/$(m)_TT_1p8V_25C.lib)

# $(call eco_laypnr,script,log,variables)
eco_laypnr = $(ECO_ENV) $(3) $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) $(1) \
	> $(ECO_WORK)/logs/$(2).log 2>&1 || { tail -n 20 $(ECO_WORK)/logs/$(2).log; exit 1; }

# $(call eco_stage,name,previous stage,key inputs,commands)
define eco_stage
	+@key=$$({ cat $(ECO_WORK)/$(2).key; cat $(3); } | sha256sum | cut -c1-16) || exit 1; \
	if [ "$$(cat $(ECO_WORK)/$(1).key 2>/dev/null)" = "$$key" ]; then \
		echo "eco: $(1) is current"; \
	else \
		echo "eco: $(1)"; rm -f $(ECO_WORK)/$(1).key; \
		$(4) && echo $$key > $(ECO_WORK)/$(1).key; \
	fi
endef

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_LAYOUT_DIR)) FLOW_VARIANT=$(ECO_VARIANT) \
	SYNTH_NETLIST=$(abspath $(ECO_NETLIST)) FUNC_SDC=$(abspath $(FUNC_SDC)) LAYOUT_DIR=$(LAYOUT_ABS) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS)

eco-layout: layout eco-synth
	+$(MAKE) --no-print-directory eco-layout-run

eco-layout-run:
	$(MAKE) --no-print-directory parasitics PARASITICS_DEF=$(ECO_START_ROUTED).def \
		PARASITICS_DIR=$(ECO_START_PARASITICS)
	mkdir -p $(ECO_WORK)/logs
	{ ls $(ECO_START_STAMPS) $(ECO_SYNTH_DIR)/key-* $(ECO_START_PARASITICS)/key-*; \
		cat $(ECO_START_KEYS) tools/eco.mk; printf '%s\n' '$(ECO_NAME) $(ECO_CONE_OPTIONS) $(ECO_SCAN_OPTIONS)'; } \
		> $(ECO_WORK)/start.key

	$(call eco_stage,patch,start,flow/eco_cones.py flow/eco_patch.tcl $(ECO_REGISTERS), \
		$(LAYOUT_PYTHON) flow/eco_cones.py --release $(ECO_START_NETLIST) --eco $(ECO_NETLIST) \
			--routed $(ECO_START_ROUTED).v --registers $(ECO_REGISTERS) --prefix $(ECO_NAME)_ $(ECO_CONE_OPTIONS) \
			--lef $(ECO_CELL_LEF) $(LAYOUT_MACRO_LEFS) --liberty $(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
			--plan $(ECO_WORK)/plan.txt --report $(ECO_WORK)/cones.txt && \
		$(call eco_laypnr,flow/eco_patch.tcl,1_patch,ECO_START_ODB=$(ECO_START_ROUTED).odb \
			ECO_TOUCHED=$(ECO_WORK)/touched_patch.txt ECO_ODB=$(ECO_WORK)/1_patch.odb))

	$(call eco_stage,place,patch,flow/eco_place.tcl flow/eco_start.tcl flow/padding.tcl, \
		$(call eco_laypnr,flow/eco_place.tcl,2_place,ECO_PATCH_ODB=$(ECO_WORK)/1_patch.odb \
			ECO_ODB=$(ECO_WORK)/2_place.odb))

	$(call eco_stage,scan,place,flow/eco_scan.tcl flow/eco_chains.py flow/eco_start.tcl flow/padding.tcl, \
		$(LAYOUT_PYTHON) flow/eco_chains.py --chains $(ECO_START_CHAINS) --renamed $(ECO_WORK)/renamed.txt \
			--candidates $(ECO_WORK)/chain_flops.txt && \
		$(call eco_laypnr,flow/eco_scan.tcl,3_scan,$(ECO_SCAN_OPTIONS) ECO_PLACE_ODB=$(ECO_WORK)/2_place.odb \
			ECO_CHAIN_FLOPS=$(ECO_WORK)/chain_flops.txt ECO_INSERTIONS=$(ECO_WORK)/insertions.txt \
			ECO_TOUCHED=$(ECO_WORK)/touched_scan.txt ECO_ODB=$(ECO_WORK)/3_scan.odb) && \
		$(LAYOUT_PYTHON) flow/eco_chains.py --chains $(ECO_START_CHAINS) --renamed $(ECO_WORK)/renamed.txt \
			--insertions $(ECO_WORK)/insertions.txt --out $(ECO_WORK)/chains.json > $(ECO_WORK)/chains.txt && \
		cat $(ECO_WORK)/chains.txt)

# Each mode is repaired in a session of its own, functional mode first.
	$(call eco_stage,repair,scan,flow/eco_repair.tcl flow/eco_timing.tcl flow/eco_start.tcl flow/eco_spef.py \
			flow/fastroute.tcl flow/padding.tcl flow/config.mk $(ECO_MODES:%=constraints/cfr_%.sdc), \
		mkdir -p $(ECO_WORK)/repair && \
		$(call eco_laypnr,flow/eco_repair.tcl,4_repair_func,ECO_MODE=func ECO_TIMED_ODB=$(ECO_WORK)/3_scan.odb \
			ECO_SPEF='$(ECO_START_PARASITICS)/cfr_{corner}.spef' ECO_WORK=$(ECO_WORK)/repair \
			ECO_ODB=$(ECO_WORK)/4_repair_func.odb) && \
		$(call eco_laypnr,flow/eco_repair.tcl,4_repair_scan_shift,ECO_MODE=scan_shift \
			ECO_TIMED_ODB=$(ECO_WORK)/4_repair_func.odb ECO_SPEF='$(ECO_START_PARASITICS)/cfr_{corner}.spef' \
			ECO_WORK=$(ECO_WORK)/repair ECO_ODB=$(ECO_WORK)/4_repair_scan_shift.odb) && \
		$(call eco_laypnr,flow/eco_repair.tcl,4_repair_scan_capture,ECO_MODE=scan_capture \
			ECO_TIMED_ODB=$(ECO_WORK)/4_repair_scan_shift.odb ECO_SPEF='$(ECO_START_PARASITICS)/cfr_{corner}.spef' \
			ECO_WORK=$(ECO_WORK)/repair ECO_ODB=$(ECO_WORK)/4_repair.odb) && \
		grep -h '^eco timing' $(ECO_WORK)/logs/4_repair_*.log)

	$(call eco_stage,route,repair,flow/eco_route.tcl flow/eco_start.tcl flow/fastroute.tcl, \
		mkdir -p $(ECO_WORK)/reports && \
		$(call eco_laypnr,flow/eco_route.tcl,5_route,ECO_REPAIR_ODB=$(ECO_WORK)/4_repair.odb \
			ECO_REPORTS=$(ECO_WORK)/reports ECO_REROUTED=$(ECO_WORK)/rerouted.txt \
			FILL_CELLS="$(ECO_FILL_CELLS)" ECO_PHYSICAL_NETLIST=$(ECO_WORK)/cfr_physical.v \
			ECO_DEF=$(ECO_WORK)/5_route.def ECO_ODB=$(ECO_WORK)/5_route.odb) && \
		grep -h 'FLW-009\|DRT-0199' $(ECO_WORK)/logs/5_route.log | tail -n 6)

# The stock final step reads the routed database as its filled one, extracts and reports, and
# the GDS step merges the kit's and the SRAMs' layouts into it.
	$(call eco_stage,final,route,flow/config.mk, \
		rm -rf $(ECO_RESULTS) $(ECO_OUT) && mkdir -p $(ECO_RESULTS) $(ECO_OUT) && \
		cp $(ECO_WORK)/5_route.odb $(ECO_RESULTS)/6_1_fill.odb && \
		cp $(FUNC_SDC) $(ECO_RESULTS)/6_1_fill.sdc && \
		$(ECO_FLOW) do-6_report do-gds > $(ECO_WORK)/logs/6_final.log 2>&1 && \
		cp $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/cfr.odb && \
		cp $(ECO_RESULTS)/6_final.def $(ECO_OUT)/cfr.def && \
		cp $(ECO_RESULTS)/6_final.v $(ECO_OUT)/cfr.v && \
		cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/cfr.gds && \
		cp $(ECO_WORK)/cfr_physical.v $(ECO_OUT)/cfr_physical.v && \
		cp $(ECO_WORK)/5_route.def $(ECO_OUT)/cfr_blockages.def && \
		cp $(ECO_WORK)/chains.json $(ECO_OUT)/chains.json)

	+$(MAKE) --no-print-directory eco-layout-report

ECO_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS ?= //p' $(FLOW_HOME)/platforms/sky130hd/config.mk)

# ECO REPORT
# The start and the ECO are timed alike, each on its own extraction, in every mode; the cells
# are counted against the start.
eco-layout-report:
	$(MAKE) --no-print-directory parasitics PARASITICS_DEF=$(ECO_OUT)/cfr.def PARASITICS_DIR=$(ECO_PARASITICS_DIR)
	mkdir -p $(ECO_WORK)/before $(ECO_WORK)/after
	$(foreach mode,$(ECO_MODES), \
		$(call eco_laypnr,flow/eco_slack.tcl,slack_before_$(mode),ECO_MODE=$(mode) \
			ECO_TIMED_ODB=$(ECO_START_ROUTED).odb ECO_SPEF='$(ECO_START_PARASITICS)/cfr_{corner}.spef' \
			ECO_SLACK=$(ECO_WORK)/before/slack_$(mode).txt) && \
		$(call eco_laypnr,flow/eco_slack.tcl,slack_after_$(mode),ECO_MODE=$(mode) \
			ECO_TIMED_ODB=$(ECO_OUT)/cfr.odb ECO_SPEF='$(ECO_PARASITICS_DIR)/cfr_{corner}.spef' \
			ECO_SLACK=$(ECO_WORK)/after/slack_$(mode).txt) &&) true
	$(call eco_laypnr,flow/eco_census.tcl,census,ECO_FINAL_ODB=$(ECO_OUT)/cfr.odb \
		ECO_CENSUS=$(ECO_OUT)/eco_cells.txt ECO_COUNTS=$(ECO_WORK)/counts.txt)
	$(LAYOUT_PYTHON) flow/eco_report.py --cones $(ECO_WORK)/cones.txt --counts $(ECO_WORK)/counts.txt \
		--rerouted $(ECO_WORK)/rerouted.txt --chains $(ECO_WORK)/chains.txt \
		--before $(ECO_WORK)/before --after $(ECO_WORK)/after \
		--title '$(ECO_TITLE)' --run "$$(cat $(ECO_WORK)/final.key)" --out $(ECO_LAYOUT_DIR)/eco_report.txt
