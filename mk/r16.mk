# RELEASE 1.6 VIEWS, OWN CHECKS AND SIGN-OFF
# Both grades get release 1.4's views and own checks on their own layout, extraction and
# constraints, with the spare report at the 190 um reach, and the footprint compared with L21's
# before the rows are cut around the macros, since the capture row has moved. Names from
# tools/r16.mk and mk/r16_sources.mk are expanded late.

R16_RESULTS_75 = $(R16_75_DIR)/layout/results/sky130hd/cfr/base
R16_RESULTS_90 = $(R16_90_DIR)/layout/results/sky130hd/cfr/base
R16_SIGNOFF_CONFIG_75 := signoff/cfr_r16.toml
R16_SIGNOFF_CONFIG_90 := signoff/cfr_r16_90.toml
R16_METAL_SIGNOFF_CONFIG := signoff/cfr_r16_metal.toml
R16_SPARE_REACH := 190
R16_CHECK_DIR = build/checks_r16
# The register channel's height from the capture row's place in flow/r16/channel.json.
R16_NORTH_CHANNEL = $(shell python3 -c 'import json; print(round(1988.32 - json.load(open("flow/r16/channel.json"))["capture_top_um"], 2))')

# $(call r16_views_vars,grade,views folder)
r16_views_vars = VIEWS_ROUTED=$(R16_RESULTS_$(1)) VIEWS_CHAINS=$(R16_RESULTS_$(1))/3_chains.json \
	VIEWS_DIR=build/$(2) VIEWS_WORK=build/$(2)_work VIEWS_SDC_DIR=$(R14_SDC_DIR_$(1)) \
	PARASITICS_DEF=$(R16_RESULTS_$(1))/6_final.def PARASITICS_DIR=$(R16_$(1)_DIR)/parasitics \
	CHECK_DIR=build/checks_$(2) VIEWS_SIGNOFF_SLACK=build/signoff/$(2)_slack \
	VIEWS_SIGNOFF_CONFIG=$(R16_SIGNOFF_CONFIG_$(1))

# $(call r16_check_vars,grade,check folder)
r16_check_vars = ROUTED_DEF=$(R16_RESULTS_$(1))/6_final.def ROUTED_NETLIST=$(R16_RESULTS_$(1))/6_final.v \
	SCAN_CHAINS=$(R16_RESULTS_$(1))/3_chains.json PARASITICS_DEF=$(R16_RESULTS_$(1))/6_final.def \
	PARASITICS_DIR=$(R16_$(1)_DIR)/parasitics CORNER_SPEF='$(R16_$(1)_DIR)/parasitics/cfr_{corner}.spef' \
	CHECK_DIR=build/$(2) CHECK_SDC='$(R14_SDC_DIR_$(1))/cfr_{mode}.sdc' \
	SPARE_REPORT_OPTIONS='--reach $(R16_SPARE_REACH)'

.PHONY: views-r16 views-r16-90 views-r16-metal own-checks-r16 own-checks-r16-90 own-checks-r16-grade \
	own-checks-r16-metal xcheck-r16 xcheck-r16-self-test unit-r16 model-test-r16 check-footprint-r16 \
	r16-channel-model bench-r16 signoff-r16 ci-r16

views-r16: r16-layout
	$(MAKE) --no-print-directory views $(call r16_views_vars,75,views_r16)
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --design build/views_r16/cfr.lef

views-r16-90: r16-90-layout
	$(MAKE) --no-print-directory views $(call r16_views_vars,90,views_r16_90)
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --design build/views_r16_90/cfr.lef

# The four-state check, the unit benches and the model's tests on release 1.6's copy, with release
# 1.4's planted faults.
xcheck-r16: r16-source
	$(MAKE) --no-print-directory -C $(R16_SRC) -f $(abspath tools/sim.mk) xcheck \
		XCHECK_RTL=$(abspath $(R16_SRC)/rtl) CHECK_DIR=$(abspath $(R16_CHECK_DIR)) XCHECK_DEFINES=CFR_GRADE=75

xcheck-r16-self-test: r16-source
	$(MAKE) --no-print-directory -C $(R16_SRC) -f $(abspath tools/sim.mk) xcheck-self-test \
		XCHECK_RTL=$(abspath $(R16_SRC)/rtl) CHECK_DIR=$(abspath $(R16_CHECK_DIR)) XCHECK_DEFINES=CFR_GRADE=75 \
		XCHECK_PATCH=$(abspath $(R16_SRC)/tests/cases/r14_xcheck_revision_open.patch)
	grep -q "XCHECK reg_rdata of address 00b is " $(R16_CHECK_DIR)/xcheck_bad/run/xcheck.log
	@echo "XCHECK SELF-TEST PASS: the open REVISION bit is found in the read data"

model-test-r16: r16-source
	cd $(R16_SRC) && python3 -m unittest discover -s tests -p 'test_*.py'

unit-r16: r16-source
	CFR_GRADE=75 CFR_METAL=0 BUILD_DIR=$(abspath build/r16_unit/control) $(R16_SRC)/tests/unit/run_control.sh
	CFR_GRADE=90 CFR_METAL=0 BUILD_DIR=$(abspath build/r16_unit/control_90) $(R16_SRC)/tests/unit/run_control.sh
	CFR_GRADE=75 CFR_METAL=1 BUILD_DIR=$(abspath build/r16_unit/control_metal) $(R16_METAL_SRC)/tests/unit/run_control.sh

# The floorplan check with release 1.0's 80 um channel must refuse the moved capture row.
.PHONY: check-floorplan-r16-channel-bad
check-floorplan-r16-channel-bad:
	mkdir -p $(R16_CHECK_DIR)
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(R16_RESULTS_$(R16_GRADE))/3_place.def \
		--netlist $(R16_$(R16_GRADE)_DIR)/synth/cfr.v --chains $(R16_RESULTS_$(R16_GRADE))/3_chains.json \
		--settings flow/config.mk $(R16_CONFIG_$(R16_GRADE)) $(R16_$(R16_GRADE)_DIR)/layout/gen/floorplan.mk \
		--outline-from-release --cell-lef $(LAYOUT_CELL_LEF) \
		--macro-lef $(foreach m,$(LAYOUT_SRAMS),$(R16_$(R16_GRADE)_DIR)/layout/macros/$(m).lef) \
		> $(R16_CHECK_DIR)/check_floorplan_channel_bad.txt; test $$? -eq 1
	grep -q '^FAIL the north channel is 103.8 um, not 80.0 um$$' $(R16_CHECK_DIR)/check_floorplan_channel_bad.txt
	@echo "FLOORPLAN CHANNEL SELF-TEST PASS: release 1.0's channel height refuses the moved capture row"

# FOOTPRINT
# Die, core, row grid and pins are compared on the floorplan before its rows are cut around the
# macros, in L21 and in the grade's layout.
# $(call r16_floorplan_def,layout folder)
r16_floorplan_def = $(MAKE) --no-print-directory layout-stage-def LAYOUT_DIR=$(1) LAYOUT_STAGE=2_1_floorplan

check-footprint-r16:
	$(call r16_floorplan_def,build/layout)
	$(call r16_floorplan_def,$(R16_$(R16_GRADE)_DIR)/layout)
	$(CHECK_PYTHON) scripts/check_footprint.py --reference build/layout/results/sky130hd/cfr/base/2_1_floorplan.def \
		--design $(R16_RESULTS_$(R16_GRADE))/2_1_floorplan.def

own-checks-r16: r16-layout
	$(MAKE) --no-print-directory own-checks-r16-grade R16_GRADE=75 R16_CHECK_NAME=checks_r16

own-checks-r16-90: r16-90-layout
	$(MAKE) --no-print-directory own-checks-r16-grade R16_GRADE=90 R16_CHECK_NAME=checks_r16_90

own-checks-r16-grade:
	$(MAKE) --no-print-directory xcheck-r16 xcheck-r16-self-test
	$(MAKE) --no-print-directory own-checks-layout reset-order reset-order-self-test \
		$(call r16_check_vars,$(R16_GRADE),$(R16_CHECK_NAME))
	$(MAKE) --no-print-directory check-floorplan LAYOUT_DIR=$(R16_$(R16_GRADE)_DIR)/layout \
		LAYOUT_CONFIG=$(R16_CONFIG_$(R16_GRADE)) SYNTH_NETLIST=$(R16_$(R16_GRADE)_DIR)/synth/cfr.v \
		CHECK_FLOORPLAN_OPTIONS="--outline-from-release --north-channel $(R16_NORTH_CHANNEL)"
	$(MAKE) --no-print-directory check-floorplan-r16-channel-bad R16_GRADE=$(R16_GRADE)
	$(MAKE) --no-print-directory check-footprint-r16 R16_GRADE=$(R16_GRADE)
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --self-test
	$(CHECK_PYTHON) scripts/check_revision_ties.py $(R16_RESULTS_$(R16_GRADE))/6_final.v \
		--grade $(R16_GRADE) --base 0x16 --self-test
	$(MAKE) --no-print-directory r16-spare-reach $(call r16_check_vars,$(R16_GRADE),$(R16_CHECK_NAME))
	$(MAKE) --no-print-directory spare-report-layout-self-test clock-report-spares-self-test \
		$(call r16_check_vars,$(R16_GRADE),$(R16_CHECK_NAME)) SPARE_SELF_TEST_OPTIONS='--reach 220'

# SPARE REACH
# The report runs at 190 um. Port-0 pins beyond it are a listed miss (signoff/pending), so they
# pass only while that row stands and while every fault is a port-0 pin; a register beyond the
# reach, a crash or an unread layout still fails. The self-test runs at 220 um, where the layouts
# as built pass, so that a removed group must show.
.PHONY: r16-spare-reach
r16-spare-reach:
	status=0; $(MAKE) --no-print-directory spare-report || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^SPARES FAIL: ' $(CHECK_DIR)/spare_report.txt \
		&& grep -q '^r16_spare_reach ' signoff/pending \
		&& ! grep '^FAIL' $(CHECK_DIR)/spare_report.txt | grep -v '^FAIL port-0 pin .* over $(R16_SPARE_REACH) um$$'; then \
		echo "SPARE REACH OPEN: $$(grep -c '^FAIL port-0 pin' $(CHECK_DIR)/spare_report.txt) port-0 pin faults, listed in signoff/pending"; \
	else exit $$status; fi

# CHANNEL MODEL
# The derivation of flow/r16/channel.json from release 1.4's two layouts after the scan-mode hold
# repair, run again: it fails where the model does not predict their overflow or where its rows
# or capture row place differ from the committed ones. The same model then reports release 1.6's
# channel and band.
R16_MODEL_DIR = build/r16_model

# $(call r16_model,label,results folder,options)
define r16_model
	$(call r16_gcell_dump,$(2),$(R16_MODEL_DIR)/$(1))
	$(CHECK_PYTHON) scripts/channel_model.py --label $(1) --gcells $(R16_MODEL_DIR)/$(1)/gcells.txt \
		--supply $(R16_MODEL_DIR)/$(1)/supply.txt --nets $(R16_MODEL_DIR)/$(1)/nets.txt \
		--floorplan build/layout/gen/floorplan.json $(3) --json $(R16_MODEL_DIR)/$(1)/model.json
endef

.PHONY: r16-channel-derivation
r16-channel-derivation:
	$(call r16_model,r5,$(R14_RESULTS_75))
	$(call r16_model,r6,$(R14_RESULTS_90))
	$(CHECK_PYTHON) scripts/channel_model.py size --model $(R16_MODEL_DIR)/r5/model.json $(R16_MODEL_DIR)/r6/model.json \
		--json $(R16_MODEL_DIR)/size.json
	$(CHECK_PYTHON) -c 'import json, sys; size = json.load(open("$(R16_MODEL_DIR)/size.json")); \
		committed = json.load(open("flow/r16/channel.json")); \
		same = size["channel_rows"] == committed["channel_rows"] and abs(size["capture_top"] - committed["capture_top_um"]) < 1e-6; \
		print("CHANNEL DERIVATION " + ("PASS" if same else "FAIL") + ": %d rows, capture top %.2f um derived, %d rows, %.2f um committed" \
		% (size["channel_rows"], size["capture_top"], committed["channel_rows"], committed["capture_top_um"])); \
		sys.exit(0 if same else 1)'

r16-channel-model:
	$(call r16_model,r16,$(R16_RESULTS_75),--channel flow/r16/channel.json)
	$(call r16_model,r16_90,$(R16_RESULTS_90),--channel flow/r16/channel.json)

# SIGN-OFF OF RELEASE 1.6
bench-r16: r16-source
	signoff run $(R16_SIGNOFF_CONFIG_75) --only lock,design,bench,coverage,mutants --out build/signoff/bench_r16

signoff-r16: views-r16 views-r16-90 views-r16-metal
	mkdir -p build/signoff
	status=0; \
	for config in $(R16_SIGNOFF_CONFIG_75) $(R16_SIGNOFF_CONFIG_90) $(R16_METAL_SIGNOFF_CONFIG); do \
		$(MAKE) --no-print-directory signoff-one SIGNOFF_ONE=$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks-r16 || status=1; \
	$(MAKE) --no-print-directory own-checks-r16-90 || status=1; \
	$(MAKE) --no-print-directory own-checks-r16-metal || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Release 1.6's 75 MHz grade synthesized, proved, checked for its revision ties and placed in its
# floorplan with its spare cells, after ci-layout has built release 1.0's floorplan; the floorplan
# check, the footprint comparison, the spare report and the early sign-off check read the placed
# design.
ci-r16: r16-equiv check-spares-used-bad
	$(CHECK_PYTHON) scripts/check_revision_ties.py $(R16_75_DIR)/synth/cfr.v --grade 75 --base 0x16 --self-test
	$(MAKE) --no-print-directory place-ci $(R16_LAYOUT_VARS_75) \
		CHECK_FLOORPLAN_OPTIONS="--outline-from-release --north-channel $(R16_NORTH_CHANNEL)"
	$(MAKE) --no-print-directory check-footprint-r16 R16_GRADE=75
	$(MAKE) --no-print-directory r16-spare-reach SPARE_DEF=$(R16_RESULTS_75)/3_place.def CHECK_DIR=$(R16_CHECK_DIR)/ci \
		SPARE_REPORT_OPTIONS='--reach $(R16_SPARE_REACH)' LAYOUT_DIR=$(R16_75_DIR)/layout
	signoff run $(R16_SIGNOFF_CONFIG_75) --early $(R16_RESULTS_75)/3_place.def --out build/signoff/early_r16 \
		-j $(SIGNOFF_THREADS)

# METAL TRIAL VIEWS AND OWN CHECKS
R16_METAL_VIEWS_VARS = VIEWS_ODB=$(R16_TRIAL_FINAL)/cfr.odb VIEWS_DEF=$(R16_TRIAL_FINAL)/cfr.def \
	VIEWS_GDS=$(R16_TRIAL_FINAL)/cfr.gds VIEWS_CHAINS=$(R16_TRIAL_FINAL)/chains.json \
	VIEWS_DIR=build/views_r16_metal VIEWS_WORK=build/views_r16_metal_work \
	PARASITICS_DEF=$(R16_TRIAL_FINAL)/cfr.def PARASITICS_DIR=$(R16_TRIAL_PARASITICS) \
	CHECK_DIR=build/checks_views_r16_metal VIEWS_SIGNOFF_SLACK=build/signoff/views_r16_metal_slack \
	VIEWS_SIGNOFF_CONFIG=$(R16_METAL_SIGNOFF_CONFIG)
R16_METAL_CHECK_VARS = ROUTED_DEF=$(R16_TRIAL_FINAL)/cfr.def ROUTED_NETLIST=$(R16_TRIAL_FINAL)/cfr.v \
	SCAN_CHAINS=$(R16_TRIAL_FINAL)/chains.json PARASITICS_DEF=$(R16_TRIAL_FINAL)/cfr.def \
	PARASITICS_DIR=$(R16_TRIAL_PARASITICS) CORNER_SPEF='$(R16_TRIAL_PARASITICS)/cfr_{corner}.spef' \
	CHECK_DIR=$(R16_TRIAL_CHECK_DIR) SPARE_REPORT_OPTIONS='--reach $(R16_SPARE_REACH)' \
	CLOCK_REPORT_OPTIONS='--used-spares $(R16_TRIAL_LIST)'

views-r16-metal: r16-metal-layout
	$(MAKE) --no-print-directory views $(R16_METAL_VIEWS_VARS)
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --design build/views_r16_metal/cfr.lef

own-checks-r16-metal: r16-metal-layout
	$(MAKE) --no-print-directory own-checks-layout reset-order r16-spare-reach $(R16_METAL_CHECK_VARS)
	$(MAKE) --no-print-directory r16-metal-checks

# PICTURES
# The 75 MHz layout for the README, and each grade's global routes before detailed routing with
# every overflowed gcell edge in red.
.PHONY: r16-pictures
r16-pictures:
	$(KLAYOUT_PYTHON) flow/picture.py --def $(R16_RESULTS_75)/5_route.def \
		--lef $(LAYOUT_CELL_LEF) $(foreach m,$(LAYOUT_SRAMS),$(R16_75_DIR)/layout/macros/$(m).lef) --width 800 \
		--out doc/layout_r16.png
	$(KLAYOUT_PYTHON) flow/picture.py --def $(R16_RESULTS_75)/5_route.def \
		--lef $(LAYOUT_CELL_LEF) $(foreach m,$(LAYOUT_SRAMS),$(R16_75_DIR)/layout/macros/$(m).lef) --width 800 \
		--out runs/r16_congestion.png --congestion $(R16_75_DIR)/layout/reports/sky130hd/cfr/base/congestion_pre_detail_route.rpt
	$(KLAYOUT_PYTHON) flow/picture.py --def $(R16_RESULTS_90)/5_route.def \
		--lef $(LAYOUT_CELL_LEF) $(foreach m,$(LAYOUT_SRAMS),$(R16_90_DIR)/layout/macros/$(m).lef) --width 800 \
		--out runs/r16_90_congestion.png --congestion $(R16_90_DIR)/layout/reports/sky130hd/cfr/base/congestion_pre_detail_route.rpt
