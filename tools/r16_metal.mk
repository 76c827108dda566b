# RELEASE 1.6 METAL TRIAL
# laypnr runs flow/r16/metal_eco.tcl on the routed 75 MHz database: METAL bit 0 of REVISION moves
# to the high output of its tie cell, and the capture read data bit of flow/r16/metal_trial.txt is
# routed through the two spare inverters that the list names. The stock final step then extracts
# and reports, and the GDS step merges the kit's and the SRAMs' layouts, as for release 1.4's
# trial. The stage is redone when the 75 MHz layout, the list or one of the trial's files changes.
# The trial's folders and the start's are named in mk/r16_metal.mk.
R16_TRIAL_THREADS ?= 8
# The 75 MHz layout and the trial's synthesis; a working run on a built layout may leave this empty.
R16_TRIAL_NEEDS ?= r16-layout r16-metal-synth

R16_TRIAL_WORK = $(R16_TRIAL_DIR)/layout/work
R16_TRIAL_RESULTS = $(R16_TRIAL_DIR)/layout/results/sky130hd/cfr/metal
R16_TRIAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(R16_TRIAL_CONFIG)) WORK_HOME=$(abspath $(R16_TRIAL_DIR)/layout) FLOW_VARIANT=metal \
	SYNTH_NETLIST=$(abspath $(R16_TRIAL_NETLIST)) FUNC_SDC=$(abspath $(R16_TRIAL_SDC)) \
	LAYOUT_DIR=$(abspath $(R16_TRIAL_LAYOUT)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(R16_TRIAL_THREADS)

.PHONY: r16-metal-layout
r16-metal-layout: $(R16_TRIAL_NEEDS)
	+key=$$({ ls -l $(R16_TRIAL_LAYOUT)/key-* $(R16_TRIAL_START); \
		cat flow/r16/metal_eco.tcl flow/fastroute.tcl $(R16_TRIAL_LIST) tools/r16_metal.mk mk/r16_metal.mk; } | sha256sum | cut -c1-16); \
	if [ ! -e $(R16_TRIAL_DIR)/layout/key-$$key ]; then \
		rm -rf $(R16_TRIAL_DIR)/layout && mkdir -p $(R16_TRIAL_WORK)/logs $(R16_TRIAL_WORK)/reports \
			$(R16_TRIAL_RESULTS) $(R16_TRIAL_FINAL) && \
		METAL_START_ODB=$(R16_TRIAL_START) METAL_TIE='$(R16_TRIAL_TIE)' METAL_FROM_PIN=LO METAL_TO_PIN=HI \
			METAL_TRIAL=$(R16_TRIAL_LIST) METAL_REPORTS=$(R16_TRIAL_WORK)/reports \
			METAL_ODB=$(R16_TRIAL_WORK)/1_metal.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
			$(LAYPNR) -exit -no_init -threads $(R16_TRIAL_THREADS) flow/r16/metal_eco.tcl \
			> $(R16_TRIAL_WORK)/logs/1_metal.log 2>&1 || { tail -n 20 $(R16_TRIAL_WORK)/logs/1_metal.log; exit 1; }; \
		grep -h 'FLW-01[6-9][0-9]\|DRT-0199\|ANT-000[12]' $(R16_TRIAL_WORK)/logs/1_metal.log; \
		cp $(R16_TRIAL_WORK)/1_metal.odb $(R16_TRIAL_RESULTS)/6_1_fill.odb && \
		cp $(R16_TRIAL_SDC) $(R16_TRIAL_RESULTS)/6_1_fill.sdc && \
		$(R16_TRIAL_FLOW) do-6_report do-gds > $(R16_TRIAL_WORK)/logs/6_final.log 2>&1 \
			|| { tail -n 20 $(R16_TRIAL_WORK)/logs/6_final.log; exit 1; }; \
		for suffix in odb def v gds; do cp $(R16_TRIAL_RESULTS)/6_final.$$suffix $(R16_TRIAL_FINAL)/cfr.$$suffix || exit 1; done; \
		cp $(R16_TRIAL_CHAINS) $(R16_TRIAL_FINAL)/chains.json && \
		touch $(R16_TRIAL_DIR)/layout/key-$$key; \
	fi
