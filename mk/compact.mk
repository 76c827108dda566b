# RELEASE 1.5 VIEWS, OWN CHECKS AND SIGN-OFF
# The compact derivative gets release 1.4's views and own checks on its own layout, extraction and
# 75 MHz constraints, except the footprint comparison with L21, which a new outline cannot pass.
# Its floorplan check (mk/compact_checks.mk) reads the keep-out from its parameter file. Names from
# tools/compact.mk and mk/compact_sources.mk are expanded late.

COMPACT_RESULTS = $(COMPACT_DIR)/layout/results/sky130hd/cfr/base
COMPACT_SIGNOFF_CONFIG := signoff/cfr_compact.toml
COMPACT_CHECK_DIR := build/checks_compact
COMPACT_KEEPOUT := flow/compact/keepout.json
COMPACT_KEEPOUT_VARS = VIEWS_KEEPOUT_SIDE=$$(python3 -c 'import json; print(json.load(open("$(COMPACT_KEEPOUT)"))["side_um"])') \
	VIEWS_KEEPOUT_GUARD=$$(python3 -c 'import json; print(json.load(open("$(COMPACT_KEEPOUT)"))["guard_um"])')
COMPACT_VIEWS_VARS = VIEWS_ROUTED=$(COMPACT_RESULTS) VIEWS_CHAINS=$(COMPACT_RESULTS)/3_chains.json \
	VIEWS_DIR=build/views_compact VIEWS_WORK=build/views_compact_work VIEWS_SDC_DIR=constraints \
	PARASITICS_DEF=$(COMPACT_RESULTS)/6_final.def PARASITICS_DIR=$(COMPACT_DIR)/parasitics \
	CHECK_DIR=build/checks_views_compact VIEWS_SIGNOFF_SLACK=build/signoff/views_compact_slack \
	VIEWS_SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG)
COMPACT_CHECK_VARS = ROUTED_DEF=$(COMPACT_RESULTS)/6_final.def ROUTED_NETLIST=$(COMPACT_RESULTS)/6_final.v \
	SCAN_CHAINS=$(COMPACT_RESULTS)/3_chains.json PARASITICS_DEF=$(COMPACT_RESULTS)/6_final.def \
	PARASITICS_DIR=$(COMPACT_DIR)/parasitics CORNER_SPEF='$(COMPACT_DIR)/parasitics/cfr_{corner}.spef' \
	CHECK_DIR=$(COMPACT_CHECK_DIR) CHECK_SDC='constraints/cfr_{mode}.sdc' \
	SPARE_DEF=$(COMPACT_RESULTS)/6_final.def LAYOUT_DIR=$(COMPACT_DIR)/layout

.PHONY: views-compact own-checks-compact xcheck-compact xcheck-compact-self-test unit-compact \
	model-test-compact bench-compact signoff-compact ci-compact

views-compact: compact-layout
	$(COMPACT_KEEPOUT_VARS) $(MAKE) --no-print-directory views $(COMPACT_VIEWS_VARS)

# The four-state check on the derivative's sources, with release 1.4's planted faults.
xcheck-compact: compact-source
	$(MAKE) --no-print-directory -C $(COMPACT_SRC) -f $(abspath tools/sim.mk) xcheck \
		XCHECK_RTL=$(abspath $(COMPACT_SRC)/rtl) CHECK_DIR=$(abspath $(COMPACT_CHECK_DIR)) XCHECK_DEFINES=CFR_GRADE=75

xcheck-compact-self-test: compact-source
	$(MAKE) --no-print-directory -C $(COMPACT_SRC) -f $(abspath tools/sim.mk) xcheck-self-test \
		XCHECK_RTL=$(abspath $(COMPACT_SRC)/rtl) CHECK_DIR=$(abspath $(COMPACT_CHECK_DIR)) XCHECK_DEFINES=CFR_GRADE=75 \
		XCHECK_PATCH=$(abspath $(COMPACT_SRC)/tests/cases/r14_xcheck_revision_open.patch)
	grep -q "XCHECK reg_rdata of address 00b is " $(COMPACT_CHECK_DIR)/xcheck_bad/run/xcheck.log
	@echo "XCHECK SELF-TEST PASS: the open REVISION bit is found in the read data"

# The model's tests and the control bench, which reads REVISION, on the derivative's copy.
model-test-compact: compact-source
	cd $(COMPACT_SRC) && python3 -m unittest discover -s tests -p 'test_*.py'

unit-compact: compact-source
	CFR_GRADE=75 CFR_METAL=0 BUILD_DIR=$(abspath build/compact_unit/control) $(COMPACT_SRC)/tests/unit/run_control.sh

own-checks-compact: compact-layout
	$(MAKE) --no-print-directory xcheck-compact xcheck-compact-self-test
	$(MAKE) --no-print-directory own-checks-layout reset-order reset-order-self-test $(COMPACT_CHECK_VARS)
	$(MAKE) --no-print-directory check-floorplan-compact check-floorplan-compact-bad
	$(CHECK_PYTHON) scripts/check_revision_ties.py $(COMPACT_RESULTS)/6_final.v --grade 75 --base 0x15 --self-test
	$(MAKE) --no-print-directory spare-report spare-report-layout-self-test clock-report-spares-self-test \
		$(COMPACT_CHECK_VARS)
	$(MAKE) --no-print-directory compact-metal-check compact-views-keepout-self-test

bench-compact: compact-source
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_compact

# SIGN-OFF OF RELEASE 1.5
signoff-compact: views-compact
	mkdir -p build/signoff
	status=0; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/cfr_compact.log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL|ERROR|SIGNOFF) ' build/signoff/cfr_compact.log; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The derivative synthesized, proved, checked for its revision ties and placed in its own
# floorplan with its spare cells; the floorplan check and the early sign-off check read the
# placed design.
ci-compact: compact-equiv check-floorplan-compact-bad spare-report-self-test check-floorplan-spares-bad
	$(CHECK_PYTHON) scripts/check_revision_ties.py $(COMPACT_DIR)/synth/cfr.v --grade 75 --base 0x15 --self-test
	$(MAKE) --no-print-directory compact-place
	$(MAKE) --no-print-directory check-floorplan-compact
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_RESULTS)/3_place.def --out build/signoff/early_compact \
		-j $(SIGNOFF_THREADS)
