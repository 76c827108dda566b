# HAND-OFF VIEWS
# laypnr writes the netlists, the abstract, the scan trace and the timing views from the routed
# database, which it only reads. The parasitics and the resolved constraints come from openroad on
# the routed DEF (see README.rst). The views are staged in $(VIEWS_WORK)/stage and moved to
# $(VIEWS_DIR) once all of them are written and the view check has passed, beside a stamp named
# after a hash of every input. A failed build leaves no views behind.

VIEWS_MK := $(lastword $(MAKEFILE_LIST))
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
VIEWS_STA ?= sta
VIEWS_PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_THREADS ?= 4
VIEWS_ROUTED ?= build/layout/results/sky130hd/cfr/base
VIEWS_ODB ?= $(VIEWS_ROUTED)/6_final.odb
VIEWS_DEF ?= $(VIEWS_ROUTED)/6_final.def
VIEWS_GDS ?= $(VIEWS_ROUTED)/6_final.gds
VIEWS_CHAINS ?= $(VIEWS_ROUTED)/3_chains.json
VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_STAGE := $(VIEWS_WORK)/stage
VIEWS_LOGS := $(VIEWS_WORK)/logs
VIEWS_MODES := func scan_shift scan_capture
VIEWS_SDC_DIR ?= constraints
PARASITICS_DIR ?= build/parasitics
CHECK_DIR ?= build/checks

# The view check compares port slacks with a sign-off run of the same layout. Where the views'
# own slack-only folder is missing or from another layout, a slack-only sign-off run is made into
# it. A folder named on the command line is only read.
VIEWS_SIGNOFF_SLACK ?= build/signoff/views_slack
VIEWS_SIGNOFF ?= $(VIEWS_SIGNOFF_SLACK)
VIEWS_SIGNOFF_CONFIG ?= signoff/cfr.toml
VIEWS_TOLERANCE_PS ?= 5
VIEWS_BAD_SDC ?= tests/cases/views_unresolved_func.sdc

# LIBRARIES
VIEWS_KIT := $(PDK_ROOT)/sky130A/libs.ref
VIEWS_CELL_LIB_DIR := $(VIEWS_KIT)/sky130_fd_sc_hd/lib
VIEWS_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS_MACRO_LIBS := $(VIEWS_SRAMS:%=$(VIEWS_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
VIEWS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(VIEWS_SRAMS:%=$(VIEWS_KIT)/sky130_sram_macros/lef/%.lef)
VIEWS_LIBS = $(VIEWS_CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(VIEWS_MACRO_LIBS)

# CORNERS
# Each corner is extracted with the RC rules that sign-off pairs with it.
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min
VIEWS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$(1)).calibre

.PHONY: parasitics views views-self-test

# PARASITICS
# One SPEF for each corner, which the views copy and the own reports read. The folder's stamp is
# named after a hash of the routed DEF, the script, the LEFs and the rules.
PARASITICS_DEF ?= $(VIEWS_DEF)
PARASITICS_INPUTS := $(PARASITICS_DEF) flow/extract.tcl $(VIEWS_LEFS) $(VIEWS_MK) \
	$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_RC_RULES,$(corner)))

parasitics:
	+key=$$({ cat $(PARASITICS_INPUTS); $(OPENROAD) -version; } | sha256sum | cut -c1-16) && \
	if [ ! -e $(PARASITICS_DIR)/key-$$key ]; then \
		rm -rf $(PARASITICS_DIR) && mkdir -p $(PARASITICS_DIR)/logs && \
		$(MAKE) --no-print-directory -f $(VIEWS_MK) -j 3 $(VIEWS_CORNERS:%=$(PARASITICS_DIR)/cfr_%.spef) && \
		touch $(PARASITICS_DIR)/key-$$key; \
	fi

$(PARASITICS_DIR)/cfr_%.spef:
	PARASITICS_LEFS="$(VIEWS_LEFS)" PARASITICS_DEF=$(PARASITICS_DEF) PARASITICS_CORNER=$* \
		PARASITICS_RULES=$(call VIEWS_RC_RULES,$*) PARASITICS_SPEF=$@.partial \
		$(OPENROAD) -no_splash -no_init -threads 1 -exit flow/extract.tcl \
		> $(PARASITICS_DIR)/logs/$*.log 2>&1 || { tail -n 20 $(PARASITICS_DIR)/logs/$*.log; exit 1; }
	! grep -H '^\[ERROR' $(PARASITICS_DIR)/logs/$*.log
	mv $@.partial $@

# VIEWS
VIEWS_INPUTS := $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_CHAINS) \
	$(PARASITICS_INPUTS) $(VIEWS_MODES:%=$(VIEWS_SDC_DIR)/cfr_%.sdc) /opt/signoff/sdc.tcl \
	flow/views.tcl flow/views_corner.tcl flow/views_netlist.tcl flow/resolve_constraints.tcl \
	flow/scan_order.tcl flow/gds_pin_metal.py scripts/pin_order.py scripts/scan_order.py \
	scripts/view_check.py scripts/view_check.tcl scripts/hold_report.py scripts/hold_report.tcl \
	$(sort $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_LIBS,$(corner))))

# The key is worked out only when the views are asked for, since hashing the routed database
# takes a few seconds.
views:
	+key=$$({ cat $(VIEWS_INPUTS); echo '$(HOLD_PATTERN)'; $(LAYPNR) --version; $(OPENROAD) -version; } | sha256sum | cut -c1-16) && \
		$(MAKE) --no-print-directory -f $(VIEWS_MK) $(VIEWS_DIR)/key-$$key

# $(call views_laypnr,script,log,variables)
views_laypnr = $(3) VIEWS_DB=$(VIEWS_ODB) \
	$(LAYPNR) -exit -no_init -threads 1 $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(2).log; exit 1; }

$(VIEWS_DIR)/key-%:
	rm -rf $(VIEWS_DIR) $(VIEWS_STAGE) $(VIEWS_LOGS)
	mkdir -p $(VIEWS_STAGE) $(VIEWS_LOGS)

	$(MAKE) --no-print-directory -f $(VIEWS_MK) parasitics
	$(foreach corner,$(VIEWS_CORNERS),cp $(PARASITICS_DIR)/cfr_$(corner).spef $(VIEWS_STAGE)/ &&) true

	$(KLAYOUT_PYTHON) flow/gds_pin_metal.py $(VIEWS_GDS) $(VIEWS_STAGE)/cfr.gds > $(VIEWS_LOGS)/gds_pins.log

	$(call views_laypnr,flow/views_netlist.tcl,netlist, \
		VIEWS_NETLIST=$(VIEWS_STAGE)/cfr.v VIEWS_PHYSICAL_NETLIST=$(VIEWS_STAGE)/cfr_physical.v)
	$(call views_laypnr,flow/views.tcl,abstract,VIEWS_WORK=$(VIEWS_WORK) VIEWS_LEF=$(VIEWS_STAGE)/cfr.lef)
	grep '^views:' $(VIEWS_LOGS)/abstract.log

	$(MAKE) --no-print-directory -f $(VIEWS_MK) -j $(VIEWS_THREADS) $(VIEWS_CORNER_SDCS) $(VIEWS_MODE_SDCS) \
		$(VIEWS_TIMING_MODELS)
	{ printf '# Reference pins of the port budgets in the stand-alone constraints, with the pin latency\n'; \
		printf '# and the mean over the clock registers at each corner, in ns (generated by make views).\n'; \
		printf 'constraints\tmode\tclock\tcorner\tpin\tlatency\tmean\n'; \
		cat $(VIEWS_CORNER_SDCS:$(VIEWS_STAGE)/cfr_%.sdc=$(VIEWS_WORK)/%.references) \
		$(VIEWS_MODE_SDCS:$(VIEWS_STAGE)/cfr_%.sdc=$(VIEWS_WORK)/%.references); } > $(VIEWS_STAGE)/reference_pins.txt
	grep -H '^worst slack\|^tns' $(VIEWS_LOGS)/timing_*.log

	$(call views_laypnr,flow/scan_order.tcl,scan_order,SCAN_ORDER_TRACE=$(VIEWS_WORK)/scan_trace.txt)
	$(VIEWS_PYTHON) scripts/scan_order.py --trace $(VIEWS_WORK)/scan_trace.txt \
		--plan $(VIEWS_CHAINS) --source $(notdir $(VIEWS_ODB)) --out $(VIEWS_STAGE)/scan_chains.txt

# The hold report is handed over whatever its verdict, which the log gives. It is removed first,
# so a run that writes none leaves none to copy.
	rm -f $(CHECK_DIR)/hold/hold_report.txt
	$(MAKE) --no-print-directory hold-report ROUTED_DEF=$(abspath $(VIEWS_DEF)) \
		PARASITICS_DIR=$(abspath $(PARASITICS_DIR)) CORNER_SPEF='$(abspath $(PARASITICS_DIR))/cfr_{corner}.spef' \
		CHECK_DIR=$(CHECK_DIR) CHECK_SDC='$(VIEWS_SDC_DIR)/cfr_{mode}.sdc' > $(VIEWS_LOGS)/hold_report.log 2>&1 || true
	tail -n 1 $(VIEWS_LOGS)/hold_report.log
	cp $(CHECK_DIR)/hold/hold_report.txt $(VIEWS_STAGE)/hold_report.txt

	$(VIEWS_PYTHON) scripts/pin_order.py --def $(VIEWS_DEF) --out $(VIEWS_STAGE)/east_pins.txt \
		--rst $(VIEWS_WORK)/east_pins.rst

	! grep -H '^\[ERROR' $(VIEWS_LOGS)/*.log
	sha256sum $(VIEWS_INPUTS) > $(VIEWS_STAGE)/sources.sha256

	$(if $(filter $(VIEWS_SIGNOFF_SLACK),$(VIEWS_SIGNOFF)), \
		$(VIEWS_PYTHON) scripts/view_check.py --current --signoff $(VIEWS_SIGNOFF) --constraints $(VIEWS_SDC_DIR) \
		--routed-def $(VIEWS_DEF) --views $(VIEWS_STAGE) --work $(VIEWS_WORK)/check || \
		signoff run $(VIEWS_SIGNOFF_CONFIG) --only slack --out $(VIEWS_SIGNOFF) -j $(VIEWS_THREADS) \
		> $(VIEWS_LOGS)/signoff_slack.log 2>&1 || tail -n 5 $(VIEWS_LOGS)/signoff_slack.log)
	$(VIEWS_PYTHON) scripts/view_check.py --views $(VIEWS_STAGE) --routed-def $(VIEWS_DEF) \
		--signoff $(VIEWS_SIGNOFF) --constraints $(VIEWS_SDC_DIR) --sta $(VIEWS_STA) --tolerance-ps $(VIEWS_TOLERANCE_PS) \
		--jobs $(VIEWS_THREADS) --work $(VIEWS_WORK)/check --report $(VIEWS_STAGE)/view_check.txt

	mv $(VIEWS_STAGE) $(VIEWS_DIR)
	touch $@
	ls -l $(VIEWS_DIR)

# STAND-ALONE CONSTRAINTS
# Read on the routed design with the tree flagged as built, so that the budget helper picks its
# reference pins as at sign-off; those are then written out. Sign-off reads the constraints with
# one corner loaded, so each mode is resolved once for each corner with only that corner's
# libraries and parasitics, and the timing models and the view check use those files. The mode's
# own file is resolved with every corner loaded, for a session that loads them all. Its pins are
# then a compromise over the corners, so its budgets can differ from sign-off's by a few ps.
VIEWS_MODE_OF = $(firstword $(foreach mode,$(VIEWS_MODES),$(if $(filter $(mode)_%,$(1)),$(mode))))
VIEWS_CORNER_OF = $(patsubst $(call VIEWS_MODE_OF,$(1))_%,%,$(1))
VIEWS_CORNER_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_STAGE)/cfr_$(mode)_%.sdc))
VIEWS_MODE_SDCS := $(VIEWS_MODES:%=$(VIEWS_STAGE)/cfr_%.sdc)

# $(call views_resolve,mode,corners,name)
views_resolve = RESOLVE_CORNERS="$(2)" RESOLVE_LEFS="$(VIEWS_LEFS)" RESOLVE_DEF=$(VIEWS_DEF) \
	$(foreach corner,$(2),RESOLVE_LIBS_$(corner)="$(call VIEWS_LIBS,$(corner))" \
	RESOLVE_SPEF_$(corner)=$(PARASITICS_DIR)/cfr_$(corner).spef) \
	RESOLVE_MODE=$(1) RESOLVE_SDC=$(VIEWS_SDC_DIR)/cfr_$(1).sdc RESOLVE_OUT=$(VIEWS_STAGE)/cfr_$(3).sdc \
	RESOLVE_REPORT=$(VIEWS_WORK)/$(3).references \
	$(OPENROAD) -no_splash -no_init -threads 1 -exit flow/resolve_constraints.tcl \
	> $(VIEWS_LOGS)/constraints_$(3).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/constraints_$(3).log; exit 1; }

$(VIEWS_CORNER_SDCS): $(VIEWS_STAGE)/cfr_%.sdc:
	$(call views_resolve,$(call VIEWS_MODE_OF,$*),$(call VIEWS_CORNER_OF,$*),$*)
	grep '^resolve:' $(VIEWS_LOGS)/constraints_$*.log

$(VIEWS_MODE_SDCS): $(VIEWS_STAGE)/cfr_%.sdc:
	$(call views_resolve,$*,$(VIEWS_CORNERS),$*)
	grep '^resolve:' $(VIEWS_LOGS)/constraints_$*.log

# TIMING MODELS
# One mode and corner a session, from the constraints resolved at that corner without the input
# drivers, which would otherwise be counted into every arc of the model.
VIEWS_TIMING_MODELS := $(VIEWS_CORNER_SDCS:%.sdc=%.lib)

$(VIEWS_TIMING_MODELS): $(VIEWS_STAGE)/cfr_%.lib: $(VIEWS_STAGE)/cfr_%.sdc
	grep -v '^set_driving_cell' $< > $(VIEWS_WORK)/cfr_$*_model.sdc
	VIEWS_MODE=$(call VIEWS_MODE_OF,$*) VIEWS_CORNER=$(call VIEWS_CORNER_OF,$*) VIEWS_DB=$(VIEWS_ODB) \
		VIEWS_LIBS="$(call VIEWS_LIBS,$(call VIEWS_CORNER_OF,$*))" \
		VIEWS_SPEF=$(PARASITICS_DIR)/cfr_$(call VIEWS_CORNER_OF,$*).spef \
		VIEWS_SDC=$(VIEWS_WORK)/cfr_$*_model.sdc VIEWS_LIB=$@ \
		$(LAYPNR) -exit -no_init -threads 1 flow/views_corner.tcl \
		> $(VIEWS_LOGS)/timing_$*.log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/timing_$*.log; exit 1; }

# SELF-TESTS
# The view check must refuse the project's own functional constraints, which take their port
# budgets from the sign-off helper, in place of each corner's, and pass only when the port slacks
# and reference pins then disagree. It must also refuse the functional constraints resolved with
# every corner loaded, in place of each corner's, on their reference pins. The scan
# order check must refuse a swapped and a missing flop, the pin order check a pd_ pin off the
# east edge, and the abstract's keep-out check a cell moved into the keep-out.
views-self-test:
	$(VIEWS_PYTHON) scripts/view_check.py --views $(VIEWS_DIR) --routed-def $(VIEWS_DEF) \
		--signoff $(VIEWS_SIGNOFF) --constraints $(VIEWS_SDC_DIR) --sta $(VIEWS_STA) --tolerance-ps $(VIEWS_TOLERANCE_PS) \
		--jobs $(VIEWS_THREADS) --work $(VIEWS_WORK)/check_bad --self-test $(VIEWS_BAD_SDC)
	$(VIEWS_PYTHON) scripts/scan_order.py --trace $(VIEWS_WORK)/scan_trace.txt \
		--plan $(VIEWS_CHAINS) --self-test
	$(VIEWS_PYTHON) scripts/pin_order.py --def $(VIEWS_DEF) --self-test
	mkdir -p $(VIEWS_WORK)/keepout_bad
	! VIEWS_BAD_CHANGE=tests/cases/views_keepout_intruder.tcl VIEWS_WORK=$(VIEWS_WORK)/keepout_bad \
		VIEWS_LEF=$(VIEWS_WORK)/keepout_bad/cfr.lef VIEWS_DB=$(VIEWS_ODB) \
		$(LAYPNR) -exit -no_init -threads 1 flow/views.tcl > $(VIEWS_WORK)/keepout_bad/views.log 2>&1
	grep -q 'moved .* into the keep-out' $(VIEWS_WORK)/keepout_bad/views.log
	grep 'shapes in the keep-out, first {cell ' $(VIEWS_WORK)/keepout_bad/views.log
	@echo "KEEP-OUT SELF-TEST PASS: the cell moved into the keep-out fails"
