# RELEASE 1.2 BASELINE
# laypnr times release 1.1's routed layout (E1) on its own extraction in every mode, with the
# 90 MHz functional constraints and the unchanged scan ones, and once more in func with the
# 75 MHz constraints for comparison. The target only reads the layout and its parasitics: it
# depends on no layout target, so a missing input fails it and nothing is rebuilt.

BASELINE_THREADS ?= 4
BASELINE_DIR := build/grade90/baseline
BASELINE_ODB := build/eco/layout/final/cfr.odb
BASELINE_PARASITICS := build/eco/parasitics
BASELINE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
BASELINE_SRAM_LIBS = $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_ABS)/macros/$(m)_TT_1p8V_25C.lib)

# Name, mode and constraints of each timing run
BASELINE_RUNS := func scan_shift scan_capture func_75
BASELINE_MODE_func := func
BASELINE_MODE_scan_shift := scan_shift
BASELINE_MODE_scan_capture := scan_capture
BASELINE_MODE_func_75 := func
BASELINE_SDC_func ?= constraints/grade90/cfr_func.sdc
BASELINE_SDC_scan_shift := constraints/cfr_scan_shift.sdc
BASELINE_SDC_scan_capture := constraints/cfr_scan_capture.sdc
BASELINE_SDC_func_75 := constraints/cfr_func.sdc

BASELINE_INPUTS = $(BASELINE_ODB) $(BASELINE_CORNERS:%=$(BASELINE_PARASITICS)/cfr_%.spef) $(BASELINE_SRAM_LIBS) \
	$(foreach run,$(BASELINE_RUNS),$(BASELINE_SDC_$(run)))

BASELINE_ENV = BASELINE_ODB=$(BASELINE_ODB) BASELINE_SPEF='$(BASELINE_PARASITICS)/cfr_{corner}.spef' \
	BASELINE_CELL_LIB_DIR=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
	BASELINE_SRAM_LIBS="$(BASELINE_SRAM_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd

# $(call baseline_run,run)
baseline_run = { BASELINE_MODE=$(BASELINE_MODE_$(1)) BASELINE_SDC=$(BASELINE_SDC_$(1)) \
	BASELINE_OUT=$(BASELINE_DIR)/$(1) $(BASELINE_ENV) \
	$(LAYPNR) -exit -no_init -threads $(BASELINE_THREADS) flow/grade90/baseline.tcl \
	> $(BASELINE_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(BASELINE_DIR)/logs/$(1).log; exit 1; }; } && \
	! grep -H '^\[ERROR' $(BASELINE_DIR)/logs/$(1).log && grep '^baseline ' $(BASELINE_DIR)/logs/$(1).log

.PHONY: grade90-baseline
grade90-baseline:
	@for input in $(BASELINE_INPUTS); do \
		test -s $$input || { echo "grade90-baseline: $$input is missing"; exit 1; }; \
	done
	rm -rf $(BASELINE_DIR) && mkdir -p $(BASELINE_DIR)/logs
	$(foreach run,$(BASELINE_RUNS),$(call baseline_run,$(run)) &&) true
	python3 scripts/slack_by_unit.py --endpoints $(BASELINE_DIR)/func/endpoints_ss.txt --limit 0 \
		--compare $(BASELINE_DIR)/func_75/endpoints_ss.txt --compare-limit 2.222 \
		--summary $(BASELINE_RUNS:%=$(BASELINE_DIR)/%/summary.txt) \
		--paths $(BASELINE_DIR)/func/paths_worst.rpt $(BASELINE_DIR)/func/paths_by_unit.rpt \
			$(BASELINE_DIR)/func/paths_macro.rpt \
		> $(BASELINE_DIR)/baseline.rst || { cat $(BASELINE_DIR)/baseline.rst; exit 1; }
	@echo "grade90-baseline: $(BASELINE_DIR)/baseline.rst"
