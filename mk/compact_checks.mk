# FLOORPLAN CHECK OF THE COMPACT DERIVATIVE
# The derivative takes its keep-out from the parameter file and its east pins from the committed
# list. Its utilization is reported and not judged, clk_core's pin is placed from its farthest
# sinks, and its macros are held to the generic rules in place of release 1.0's arrangement.
COMPACT_FLOORPLAN_LAYOUT := $(abspath build/compact/layout)
COMPACT_FLOORPLAN_RESULTS := $(COMPACT_FLOORPLAN_LAYOUT)/results/sky130hd/cfr/base
COMPACT_FLOORPLAN_NETLIST := build/compact/synth/cfr.v
COMPACT_FLOORPLAN_OUT := build/checks_compact
COMPACT_FLOORPLAN_OPTIONS := --keepout flow/compact/keepout.json --east-pins doc/east_pins.txt \
	--outline-from-slot --clock-pin-free --generic-macros --list-pins
COMPACT_FLOORPLAN_INPUTS = $(COMPACT_FLOORPLAN_RESULTS)/3_place.def $(COMPACT_FLOORPLAN_NETLIST) \
	flow/compact/config.mk $(COMPACT_FLOORPLAN_LAYOUT)/gen/floorplan.mk \
	$(foreach m,$(LAYOUT_SRAMS),$(COMPACT_FLOORPLAN_LAYOUT)/macros/$(m).lef)

.PHONY: check-floorplan-compact check-floorplan-compact-bad

check-floorplan-compact:
	mkdir -p $(COMPACT_FLOORPLAN_OUT)
	for input in $(COMPACT_FLOORPLAN_INPUTS); do \
		test -f $$input || { echo "check_floorplan: cannot run, no $$input" \
			| tee $(COMPACT_FLOORPLAN_OUT)/check_floorplan.txt; exit 2; }; \
	done
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(COMPACT_FLOORPLAN_RESULTS)/3_place.def \
		--netlist $(COMPACT_FLOORPLAN_NETLIST) --chains $(COMPACT_FLOORPLAN_RESULTS)/3_chains.json \
		--settings flow/config.mk flow/compact/config.mk $(COMPACT_FLOORPLAN_LAYOUT)/gen/floorplan.mk \
		$(COMPACT_FLOORPLAN_OPTIONS) --cell-lef $(LAYOUT_CELL_LEF) \
		--macro-lef $(foreach m,$(LAYOUT_SRAMS),$(COMPACT_FLOORPLAN_LAYOUT)/macros/$(m).lef) \
		> $(COMPACT_FLOORPLAN_OUT)/check_floorplan.txt; \
		status=$$?; cat $(COMPACT_FLOORPLAN_OUT)/check_floorplan.txt; exit $$status

# BAD CASES
# Each hand-made layout on a 2,300 x 2,000 um die plants faults of one kind. The check must end
# with status 1 and print exactly the FAIL lines listed beside the case, so a crash or a missed
# fault fails the test. The clean layout must pass, and a missing parameter file must stop the
# check with status 2, as must one without a guard.
COMPACT_FLOORPLAN_CASES := tests/cases/compact_floorplan_bad
COMPACT_FLOORPLAN_BAD := quarter_keepout reversed_pd_data keepout_intruders macros

# $(call COMPACT_FLOORPLAN_CASE,layout,options)
COMPACT_FLOORPLAN_CASE = $(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(COMPACT_FLOORPLAN_CASES)/$(1).def \
	--netlist $(COMPACT_FLOORPLAN_CASES)/cfr.v --chains $(COMPACT_FLOORPLAN_CASES)/chains.json \
	--settings $(COMPACT_FLOORPLAN_CASES)/config.mk $(COMPACT_FLOORPLAN_CASES)/floorplan.mk $(2) \
	--cell-lef $(LAYOUT_CELL_LEF) --macro-lef $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_DIR)/lef/$(m).lef)

check-floorplan-compact-bad:
	mkdir -p $(COMPACT_FLOORPLAN_OUT)
	$(call COMPACT_FLOORPLAN_CASE,compact,$(COMPACT_FLOORPLAN_OPTIONS)) \
		> $(COMPACT_FLOORPLAN_OUT)/check_floorplan_compact.txt
	grep -q '^check_floorplan: 0 faults' $(COMPACT_FLOORPLAN_OUT)/check_floorplan_compact.txt
	for case in $(COMPACT_FLOORPLAN_BAD); do \
		$(call COMPACT_FLOORPLAN_CASE,$$case,$(COMPACT_FLOORPLAN_OPTIONS)) \
			> $(COMPACT_FLOORPLAN_OUT)/check_floorplan_$$case.txt; \
		status=$$?; \
		test $$status -eq 1 || { echo "$$case: status $$status, not 1"; exit 1; }; \
		grep -q '^check_floorplan: [1-9][0-9]* faults' $(COMPACT_FLOORPLAN_OUT)/check_floorplan_$$case.txt || exit 1; \
		grep '^FAIL' $(COMPACT_FLOORPLAN_OUT)/check_floorplan_$$case.txt \
			| diff $(COMPACT_FLOORPLAN_CASES)/$$case.fail - || { echo "$$case: FAIL lines differ"; exit 1; }; \
		echo "$$case: $$(grep -c '^FAIL' $(COMPACT_FLOORPLAN_CASES)/$$case.fail) planted faults found"; \
	done
	for parameters in no_such_keepout keepout_no_guard; do \
		$(call COMPACT_FLOORPLAN_CASE,compact,--keepout $(COMPACT_FLOORPLAN_CASES)/$$parameters.json) \
			> $(COMPACT_FLOORPLAN_OUT)/check_floorplan_$$parameters.txt; \
		status=$$?; \
		test $$status -eq 2 || { echo "$$parameters: status $$status, not 2"; exit 1; }; \
		grep -q '^check_floorplan: cannot run' $(COMPACT_FLOORPLAN_OUT)/check_floorplan_$$parameters.txt || exit 1; \
	done
	@echo "COMPACT FLOORPLAN SELF-TEST PASS: every planted fault is found and the clean layout passes"
