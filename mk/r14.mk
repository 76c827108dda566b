# RELEASE 1.4 VIEWS AND OWN CHECKS
# Both grades get the views and own checks of the 90 MHz grade of release 1.3 on their own layout,
# extraction and constraints, with release 1.4's four-state check, the revision ties' check and the
# spare report. The names of tools/r14.mk and mk/r14_sources.mk are expanded late.

R14_RESULTS_75 = $(R14_75_DIR)/layout/results/sky130hd/cfr/base
R14_RESULTS_90 = $(R14_90_DIR)/layout/results/sky130hd/cfr/base
R14_SIGNOFF_CONFIG_75 := signoff/cfr_r14.toml
R14_SIGNOFF_CONFIG_90 := signoff/cfr_r14_90.toml
R14_METAL_SIGNOFF_CONFIG := signoff/cfr_r14_metal.toml

# $(call r14_views_vars,grade,views folder)
r14_views_vars = VIEWS_ROUTED=$(R14_RESULTS_$(1)) VIEWS_CHAINS=$(R14_RESULTS_$(1))/3_chains.json \
	VIEWS_DIR=build/$(2) VIEWS_WORK=build/$(2)_work VIEWS_SDC_DIR=$(R14_SDC_DIR_$(1)) \
	PARASITICS_DEF=$(R14_RESULTS_$(1))/6_final.def PARASITICS_DIR=$(R14_$(1)_DIR)/parasitics \
	CHECK_DIR=build/checks_$(2) VIEWS_SIGNOFF_SLACK=build/signoff/$(2)_slack \
	VIEWS_SIGNOFF_CONFIG=$(R14_SIGNOFF_CONFIG_$(1))

# $(call r14_check_vars,grade,check folder)
r14_check_vars = ROUTED_DEF=$(R14_RESULTS_$(1))/6_final.def ROUTED_NETLIST=$(R14_RESULTS_$(1))/6_final.v \
	SCAN_CHAINS=$(R14_RESULTS_$(1))/3_chains.json PARASITICS_DEF=$(R14_RESULTS_$(1))/6_final.def \
	PARASITICS_DIR=$(R14_$(1)_DIR)/parasitics CORNER_SPEF='$(R14_$(1)_DIR)/parasitics/cfr_{corner}.spef' \
	CHECK_DIR=build/$(2) CHECK_SDC='$(R14_SDC_DIR_$(1))/cfr_{mode}.sdc'

.PHONY: views-r14 views-r14-90 own-checks-r14 own-checks-r14-90 own-checks-r14-grade \
	check-abstract-r14 check-abstract-r14-90

views-r14: r14-layout
	$(MAKE) --no-print-directory views $(call r14_views_vars,75,views_r14)
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --design build/views_r14/cfr.lef

views-r14-90: r14-90-layout
	$(MAKE) --no-print-directory views $(call r14_views_vars,90,views_r14_90)
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --design build/views_r14_90/cfr.lef

own-checks-r14: r14-layout
	$(MAKE) --no-print-directory own-checks-r14-grade R14_GRADE=75 R14_CHECK_NAME=checks_r14

own-checks-r14-90: r14-90-layout
	$(MAKE) --no-print-directory own-checks-r14-grade R14_GRADE=90 R14_CHECK_NAME=checks_r14_90

own-checks-r14-grade:
	$(MAKE) --no-print-directory xcheck-r14 xcheck-r14-self-test
	$(MAKE) --no-print-directory own-checks-layout reset-order reset-order-self-test \
		$(call r14_check_vars,$(R14_GRADE),$(R14_CHECK_NAME))
	$(MAKE) --no-print-directory check-floorplan LAYOUT_DIR=$(R14_$(R14_GRADE)_DIR)/layout \
		LAYOUT_CONFIG=$(R14_CONFIG_$(R14_GRADE)) SYNTH_NETLIST=$(R14_$(R14_GRADE)_DIR)/synth/cfr.v \
		CHECK_FLOORPLAN_OPTIONS=--outline-from-release
	$(CHECK_PYTHON) scripts/check_footprint.py --reference $(RELEASE_FLOORPLAN_DEF) \
		--design $(R14_RESULTS_$(R14_GRADE))/2_floorplan.def
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --self-test
	$(CHECK_PYTHON) scripts/check_revision_ties.py $(R14_RESULTS_$(R14_GRADE))/6_final.v \
		--grade $(R14_GRADE) --self-test
	$(MAKE) --no-print-directory spare-report spare-report-layout-self-test clock-report-spares-self-test \
		$(call r14_check_vars,$(R14_GRADE),$(R14_CHECK_NAME))

# METAL TRIAL VIEWS AND OWN CHECKS
R14_METAL_FINAL = $(R14_METAL_DIR)/layout/final
R14_METAL_VIEWS_VARS = VIEWS_ODB=$(R14_METAL_FINAL)/cfr.odb VIEWS_DEF=$(R14_METAL_FINAL)/cfr.def \
	VIEWS_GDS=$(R14_METAL_FINAL)/cfr.gds VIEWS_CHAINS=$(R14_METAL_FINAL)/chains.json \
	VIEWS_DIR=build/views_r14_metal VIEWS_WORK=build/views_r14_metal_work \
	PARASITICS_DEF=$(R14_METAL_FINAL)/cfr.def PARASITICS_DIR=$(R14_METAL_DIR)/parasitics \
	CHECK_DIR=build/checks_views_r14_metal VIEWS_SIGNOFF_SLACK=build/signoff/views_r14_metal_slack \
	VIEWS_SIGNOFF_CONFIG=$(R14_METAL_SIGNOFF_CONFIG)
R14_METAL_CHECK_VARS = ROUTED_DEF=$(R14_METAL_FINAL)/cfr.def ROUTED_NETLIST=$(R14_METAL_FINAL)/cfr.v \
	SCAN_CHAINS=$(R14_METAL_FINAL)/chains.json PARASITICS_DEF=$(R14_METAL_FINAL)/cfr.def \
	PARASITICS_DIR=$(R14_METAL_DIR)/parasitics CORNER_SPEF='$(R14_METAL_DIR)/parasitics/cfr_{corner}.spef' \
	CHECK_DIR=build/checks_r14_metal

.PHONY: views-r14-metal own-checks-r14-metal
views-r14-metal: r14-metal-layout
	$(MAKE) --no-print-directory views $(R14_METAL_VIEWS_VARS)
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --design build/views_r14_metal/cfr.lef

own-checks-r14-metal: r14-metal-layout
	$(MAKE) --no-print-directory own-checks-layout reset-order spare-report $(R14_METAL_CHECK_VARS)
	$(CHECK_PYTHON) scripts/check_revision_ties.py $(R14_METAL_FINAL)/cfr.v --grade 75 --metal 1 --self-test

# SIGN-OFF OF RELEASE 1.4
# The three configurations run one after the other, beside the earlier releases' two lanes, so
# that at most three sign-off runs share the memory. Each logs to a file beside its folder.
.PHONY: signoff-r14
signoff-r14: views-r14 views-r14-90 views-r14-metal
	mkdir -p build/signoff
	status=0; \
	for config in $(R14_SIGNOFF_CONFIG_75) $(R14_SIGNOFF_CONFIG_90) $(R14_METAL_SIGNOFF_CONFIG); do \
		name=$$(basename $$config .toml); \
		signoff run $$config -j $(SIGNOFF_THREADS) > build/signoff/$$name.log 2>&1 || status=1; \
		grep -h -E '^(PASS|FAIL|ERROR|SIGNOFF) ' build/signoff/$$name.log; \
	done; \
	$(MAKE) --no-print-directory own-checks-r14 || status=1; \
	$(MAKE) --no-print-directory own-checks-r14-90 || status=1; \
	$(MAKE) --no-print-directory own-checks-r14-metal || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Release 1.4's bench group, and its 75 MHz grade synthesized, proved, checked for its revision
# ties and placed in release 1.0's floorplan with its spare cells, which ci-layout has built; the
# placed floorplan is compared with the release's and the early sign-off check reads it.
.PHONY: bench-r14 ci-r14
bench-r14: r14-source
	signoff run $(R14_SIGNOFF_CONFIG_75) --only lock,design,bench,coverage,mutants --out build/signoff/bench_r14

ci-r14: r14-equiv spare-report-self-test check-floorplan-spares-bad
	$(CHECK_PYTHON) scripts/check_revision_ties.py $(R14_75_DIR)/synth/cfr.v --grade 75 --self-test
	$(MAKE) --no-print-directory place-ci $(R14_LAYOUT_VARS_75) CHECK_FLOORPLAN_OPTIONS=--outline-from-release
	$(CHECK_PYTHON) scripts/check_footprint.py --reference $(RELEASE_FLOORPLAN_DEF) \
		--design $(R14_RESULTS_75)/2_floorplan.def
	signoff run $(R14_SIGNOFF_CONFIG_75) --early $(R14_RESULTS_75)/3_place.def --out build/signoff/early_r14 \
		-j $(SIGNOFF_THREADS)
