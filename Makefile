# Each stage leaves a stamp named after a hash of its input files and settings, so a stage is
# redone when that content changes, not when a date does, and a fresh checkout builds it all.
content_key = $(shell { cat $(1); printf '%s\n' '$(2)'; } | sha256sum | cut -c1-16)

SIGNOFF_CONFIG := signoff/cfr.toml
ECO_SIGNOFF_CONFIG := signoff/cfr_eco1.toml
ECO2_SIGNOFF_CONFIG := signoff/cfr_eco2.toml
SIGNOFF_THREADS ?= 4
EARLY_DESIGN ?= build/synth/cfr.v

.PHONY: all synth equiv early bench bench-eco1 bench-eco2 signoff signoff-earlier signoff-estimate signoff-one
.DEFAULT_GOAL := all

# SYNTHESIS, LAYOUT AND SIMULATION
include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/views.mk
include tools/eco.mk
include tools/grade90.mk
include tools/baseline90.mk
include tools/r14.mk
include tools/compact.mk
include tools/r16.mk
include tools/r16_metal.mk
include $(sort $(wildcard mk/*.mk))

all: views views-eco1 views-eco2 views-grade90 views-r14 views-r14-90 views-r14-metal views-compact \
	views-r16 views-r16-90 views-r16-metal

# LAYOUT
# The layout stages run in order from the floorplan to the GDS whenever the netlist, a flow
# setting, hook or constraint changes content; the stamp is named after their hash. Scripts
# that only read the routed design, and the ECO's stages, which start from it, are left out.
LAYOUT_REPORT_SCRIPTS = flow/views%.tcl flow/extract.tcl flow/resolve_constraints.tcl flow/scan_order.tcl \
	flow/report_timing.tcl flow/picture.py flow/gds_pin_metal.py flow/eco_%
LAYOUT_KEY_INPUTS = $(SYNTH_NETLIST) \
	$(filter-out $(LAYOUT_REPORT_SCRIPTS),$(sort $(wildcard flow/*.tcl flow/*.py flow/*.mk))) \
	$(sort $(wildcard constraints/*.sdc)) tools/layout.mk $(LAYOUT_EXTRA_KEY_INPUTS)
.PHONY: layout
layout: synth
	+key=$$(cat $(LAYOUT_KEY_INPUTS) | sha256sum | cut -c1-16); \
	if [ ! -e $(LAYOUT_DIR)/key-$$key ]; then \
		rm -f $(LAYOUT_DIR)/key-*; \
		$(MAKE) --no-print-directory floorplan place cts route final gds || exit 1; \
		touch $(LAYOUT_DIR)/key-$$key; \
	fi

views: layout

floorplan: synth

# CHECKS
# The locked goals include the die area, which only a run on the layout measures, so they are
# judged in the whole sign-off run.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

bench-eco1: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_eco1

bench-eco2: eco2-source
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_eco2

early: $(EARLY_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DESIGN) --out build/signoff/early -j $(SIGNOFF_THREADS)


# SIGN-OFF
# The command and the own checks both run, and a miss of either fails the target. The jobs, what
# each waits for, and their recorded peak memory and time are in mk/signoff_jobs.txt. Jobs run side
# by side only while the recorded peaks of the running ones leave a fifth of the memory free, so
# at most two whole sign-off runs go together, with view builds and own checks beside them where
# they fit. The queue prints its estimate of the whole before it starts, and each job's measured
# peak memory and time go to build/signoff/peak_memory.txt.
SIGNOFF_PEAK := build/signoff/peak_memory.txt
SIGNOFF_QUEUE = $(CHECK_PYTHON) scripts/signoff_queue.py --jobs mk/signoff_jobs.txt --logs build/signoff/queue \
	--peaks $(SIGNOFF_PEAK)

signoff:
	mkdir -p build/signoff
	rm -rf $(SIGNOFF_PEAK) build/signoff/queue
	$(SIGNOFF_QUEUE)

signoff-estimate:
	$(SIGNOFF_QUEUE) --estimate

# One whole sign-off run; only SIGNOFF PASS passes.
signoff-one:
	mkdir -p build/signoff
	name=$$(basename $(SIGNOFF_ONE) .toml); \
	signoff run $(SIGNOFF_ONE) -j $(SIGNOFF_THREADS) > build/signoff/$$name.log 2>&1; result=$$?; \
	grep -h -E '^(PASS|FAIL|ERROR|SIGNOFF) ' build/signoff/$$name.log; \
	test $$result -eq 0 && tail -n 1 build/signoff/$$name.log | grep -q '^SIGNOFF PASS'

# Release 1.1's run starts when release 1.0's ends, and ECO 2's when the grade's ends. Release
# 1.3's bench must also fail on release 1.1's RTL, in its reset sweep alone.
signoff-earlier: views views-eco1 views-eco2 views-grade90
	mkdir -p build/signoff
	status=0; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/cfr.log 2>&1 || status=1; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/cfr_eco1.log 2>&1 || status=1; \
	  exit $$status; } & first=$$!; \
	{ signoff run $(GRADE90_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/cfr_90.log 2>&1 || status=1; \
	  signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/cfr_eco2.log 2>&1 || status=1; \
	  exit $$status; } & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	grep -h -E '^(PASS|FAIL|ERROR|SIGNOFF) ' build/signoff/cfr.log build/signoff/cfr_eco1.log \
		build/signoff/cfr_eco2.log build/signoff/cfr_90.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-eco1 || status=1; \
	$(MAKE) --no-print-directory own-checks-eco2 || status=1; \
	$(MAKE) --no-print-directory own-checks-grade90 || status=1; \
	$(MAKE) --no-print-directory check-reset-sweep-release11 || status=1; \
	exit $$status

# ECO 1 SOURCES
# Release 1.1 is an ECO on the release 1.0 layout. Its RTL, bench, model and vectors are the
# release 1.0 files with the patches in eco/ applied, in name order, to a copy in build/eco/src.
# The copy is rebuilt when a patch or a patched file changes content.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_FILES := $(sort $(shell find rtl tb model tests/unit tests/cases -type f) $(wildcard tests/*.py)) design.json
ECO_SOURCE_KEY := $(call content_key,$(ECO_PATCHES) $(ECO_SOURCE_FILES),$(ECO_PATCHES))
ECO_SOURCE_STAMP := $(ECO_SRC)/key-$(ECO_SOURCE_KEY)

.PHONY: eco-source
eco-source: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP):
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/unit tests/cases tests/*.py $(ECO_SRC)/tests/
	cp design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco: $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# ECO 2 SOURCES
# Release 1.3 is release 1.1 with the patches in eco2/ applied, in name order, to a copy of release
# 1.1's sources in build/eco2/src, so that release 1.1's copy never sees them. The copy is rebuilt
# when release 1.1's copy or an ECO 2 patch changes content.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_SOURCE_KEY := $(call content_key,$(ECO2_PATCHES),$(ECO_SOURCE_KEY) $(ECO2_PATCHES))
ECO2_SOURCE_STAMP := $(ECO2_SRC)/key-$(ECO2_SOURCE_KEY)

.PHONY: eco2-source
eco2-source: $(ECO2_SOURCE_STAMP)

$(ECO2_SOURCE_STAMP): $(ECO_SOURCE_STAMP)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_DIR)
	cp -r $(ECO_SRC) $(ECO2_SRC) && rm -f $(ECO2_SRC)/key-*
	for patch in $(ECO2_PATCHES); do \
		echo "eco2: $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	touch $@

# UNIT BENCHES AND MODEL
.PHONY: unit model-test
unit:
	tests/unit/run.sh
	tests/unit/run_control.sh

model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'

# Release 1.1's unit benches and model tests run on the patched copy: the capture-stop bench
# with its planted fault, and the control benches, whose core registers the patch changes.
.PHONY: unit-eco1 model-test-eco1 xcheck-eco1
unit-eco1: eco-source
	$(ECO_SRC)/tests/unit/run_capture_drop.sh
	$(ECO_SRC)/tests/unit/run_capture_drop.sh --self-test
	BUILD_DIR=$(abspath $(ECO_DIR)/unit_control) $(ECO_SRC)/tests/unit/run_control.sh

model-test-eco1: eco-source
	cd $(ECO_SRC) && python3 -m unittest discover -s tests -p 'test_*.py'

xcheck-eco1: eco-source
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO_SRC)/rtl CHECK_DIR=$(ECO_CHECK_DIR)

# OWN CHECKS
# Checks that the sign-off command does not make. Each has a self-test on a bad input that passes
# only when the check fails there.
CHECK_PYTHON ?= python3
ROUTED_DEF ?= $(LAYOUT_RESULTS)/6_final.def
ROUTED_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
# Each corner is timed on its own extraction, with the RC rules that sign-off pairs with it.
PARASITICS_DIR ?= build/parasitics
CORNER_SPEF ?= $(PARASITICS_DIR)/cfr_{corner}.spef
PLACED_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v
SCAN_CHAINS ?= $(LAYOUT_RESULTS)/3_chains.json
CHECK_SDC ?= constraints/cfr_{mode}.sdc

.PHONY: own-checks own-checks-layout own-checks-self-test scan-shift scan-shift-self-test clock-report \
	clock-report-self-test hold-report hold-report-self-test sram-slew sram-slew-self-test

scan-shift:
	$(CHECK_PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(abspath $(CHECK_DIR))/scan

scan-shift-self-test:
	$(CHECK_PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(abspath $(CHECK_DIR))/scan_skip --self-test tests/cases/scan_skip_flop.txt
	$(CHECK_PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(abspath $(CHECK_DIR))/scan_lockup --self-test tests/cases/scan_no_lockup.txt

clock-report: parasitics
	$(CHECK_PYTHON) scripts/clock_report.py --sta $(CHECK_STA) --def $(ROUTED_DEF) --spef '$(CORNER_SPEF)' \
		--sdc '$(CHECK_SDC)' --work $(abspath $(CHECK_DIR))/clock $(CLOCK_REPORT_OPTIONS)

clock-report-self-test: parasitics
	$(CHECK_PYTHON) scripts/clock_report.py --sta $(CHECK_STA) --def $(ROUTED_DEF) --spef '$(CORNER_SPEF)' \
		--work $(abspath $(CHECK_DIR))/clock_self_test --self-test tests/cases/clock_slow_leaf.tcl

# Hold buffers go by the names that the repair gives them, with the ECO's prefix in release 1.1.
HOLD_PATTERN ?= hold\d+
hold-report: parasitics
	$(CHECK_PYTHON) scripts/hold_report.py --sta $(CHECK_STA) --def $(ROUTED_DEF) --spef '$(CORNER_SPEF)' \
		--pattern '$(HOLD_PATTERN)' --sdc '$(CHECK_SDC)' \
		--work $(abspath $(CHECK_DIR))/hold

hold-report-self-test:
	$(CHECK_PYTHON) scripts/hold_report.py --self-test tests/cases/hold_over_budget --work $(abspath $(CHECK_DIR))/hold

# SRAM input slew limit, every corner
SRAM_SLEW_LIMIT_NS ?= 0.25

sram-slew: parasitics
	$(CHECK_PYTHON) scripts/sram_slew.py --sta $(CHECK_STA) --limit $(SRAM_SLEW_LIMIT_NS) --def $(ROUTED_DEF) \
		--spef '$(CORNER_SPEF)' --sdc '$(CHECK_SDC)' --work $(abspath $(CHECK_DIR))/sram_slew

sram-slew-self-test: parasitics
	$(CHECK_PYTHON) scripts/sram_slew.py --sta $(CHECK_STA) --limit $(SRAM_SLEW_LIMIT_NS) --def $(ROUTED_DEF) \
		--spef '$(CORNER_SPEF)' --work $(abspath $(CHECK_DIR))/sram_slew_self_test \
		--self-test tests/cases/sram_slew_heavy_address.tcl

own-checks: SCAN_NETLIST = $(ROUTED_NETLIST)
own-checks: xcheck own-checks-layout
own-checks-layout: SCAN_NETLIST = $(ROUTED_NETLIST)
own-checks-layout: scan-shift clock-report hold-report sram-slew
own-checks-self-test: SCAN_NETLIST = $(ROUTED_NETLIST)
own-checks-self-test: xcheck-self-test scan-shift-self-test clock-report-self-test hold-report-self-test \
	sram-slew-self-test views-self-test

# RELEASE 1.1 VIEWS AND OWN CHECKS
# The same views and checks as for release 1.0, on the ECO's routed layout and its own extraction.
ECO_FINAL := $(ECO_DIR)/layout/final
ECO_PARASITICS := $(ECO_DIR)/parasitics
ECO_CHECK_DIR := build/checks_eco1
ECO_VIEWS_VARS = VIEWS_ODB=$(ECO_FINAL)/cfr.odb VIEWS_DEF=$(ECO_FINAL)/cfr.def VIEWS_GDS=$(ECO_FINAL)/cfr.gds \
	VIEWS_CHAINS=$(ECO_FINAL)/chains.json VIEWS_DIR=build/views_eco1 VIEWS_WORK=build/views_eco1_work \
	PARASITICS_DEF=$(ECO_FINAL)/cfr.def PARASITICS_DIR=$(ECO_PARASITICS) CHECK_DIR=$(ECO_CHECK_DIR) \
	VIEWS_SIGNOFF_SLACK=build/signoff/views_slack_eco1 VIEWS_SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
	HOLD_PATTERN='(eco1_)?hold\d+'
ECO_CHECK_VARS = ROUTED_DEF=$(ECO_FINAL)/cfr.def ROUTED_NETLIST=$(ECO_FINAL)/cfr.v SCAN_CHAINS=$(ECO_FINAL)/chains.json \
	PARASITICS_DEF=$(ECO_FINAL)/cfr.def PARASITICS_DIR=$(ECO_PARASITICS) CORNER_SPEF='$(ECO_PARASITICS)/cfr_{corner}.spef' \
	CHECK_DIR=$(ECO_CHECK_DIR) XCHECK_RTL=$(ECO_SRC)/rtl HOLD_PATTERN='(eco1_)?hold\d+'

.PHONY: views-eco1 own-checks-eco1 check-floorplan-eco1
views-eco1: eco-layout
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

own-checks-eco1: eco-layout
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory check-floorplan-eco1

# The final DEF loses the keep-out's routing blockages in the stock final step, as release 1.0's
# does, so the check reads the copy written with them.
check-floorplan-eco1:
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(ECO_FINAL)/cfr_blockages.def --netlist $(ECO_DIR)/synth/cfr.v \
		--chains $(ECO_FINAL)/chains.json --settings flow/config.mk $(LAYOUT_ABS)/gen/floorplan.mk \
		--cell-lef $(LAYOUT_CELL_LEF) --macro-lef $(LAYOUT_MACRO_LEFS)

# 90 MHZ GRADE VIEWS AND OWN CHECKS
# The same views and checks on the 90 MHz grade's layout, its own extraction and its constraints.
# The grade carries release 1.3's RTL, so it takes release 1.3's four-state check and the late
# reset flag's ordering check.
GRADE90_RESULTS := $(GRADE90_LAYOUT_DIR)/results/sky130hd/cfr/base
GRADE90_PARASITICS := $(GRADE90_DIR)/parasitics
GRADE90_CHECK_DIR := build/checks_grade90
GRADE90_VIEWS_VARS = VIEWS_ROUTED=$(GRADE90_RESULTS) VIEWS_CHAINS=$(GRADE90_RESULTS)/3_chains.json \
	VIEWS_DIR=build/views_grade90 VIEWS_WORK=build/views_grade90_work VIEWS_SDC_DIR=$(GRADE90_SDC_DIR) \
	PARASITICS_DEF=$(GRADE90_RESULTS)/6_final.def PARASITICS_DIR=$(GRADE90_PARASITICS) CHECK_DIR=$(GRADE90_CHECK_DIR) \
	VIEWS_SIGNOFF_SLACK=build/signoff/views_slack_grade90 VIEWS_SIGNOFF_CONFIG=$(GRADE90_SIGNOFF_CONFIG)
GRADE90_CHECK_VARS = ROUTED_DEF=$(GRADE90_RESULTS)/6_final.def ROUTED_NETLIST=$(GRADE90_RESULTS)/6_final.v \
	SCAN_CHAINS=$(GRADE90_RESULTS)/3_chains.json PARASITICS_DEF=$(GRADE90_RESULTS)/6_final.def \
	PARASITICS_DIR=$(GRADE90_PARASITICS) CORNER_SPEF='$(GRADE90_PARASITICS)/cfr_{corner}.spef' \
	CHECK_DIR=$(GRADE90_CHECK_DIR) XCHECK_RTL=$(GRADE90_RTL) CHECK_SDC='$(GRADE90_SDC_DIR)/cfr_{mode}.sdc'
GRADE90_SIGNOFF_CONFIG := signoff/cfr_90.toml

.PHONY: views-grade90 own-checks-grade90 check-floorplan-grade90 check-footprint-grade90 \
	check-footprint-self-test check-abstract-grade90
views-grade90: grade90-layout
	$(MAKE) --no-print-directory views $(GRADE90_VIEWS_VARS)
	$(MAKE) --no-print-directory check-abstract-grade90

own-checks-grade90: grade90-layout
	$(MAKE) --no-print-directory xcheck-eco2
	$(MAKE) --no-print-directory own-checks-layout reset-order reset-order-self-test $(GRADE90_CHECK_VARS)
	$(MAKE) --no-print-directory check-floorplan-grade90 check-footprint-grade90

check-floorplan-grade90:
	$(MAKE) --no-print-directory check-floorplan LAYOUT_DIR=$(GRADE90_LAYOUT_DIR) LAYOUT_CONFIG=$(GRADE90_CONFIG) \
		SYNTH_NETLIST=$(GRADE90_NETLIST) CHECK_FLOORPLAN_OPTIONS=--outline-from-release

# The grade's floorplan must have release 1.0's die, core, rows and pins; the check must find the
# differences of a floorplan with one row more.
RELEASE_FLOORPLAN_DEF := $(LAYOUT_RESULTS)/2_floorplan.def
check-footprint-grade90:
	$(CHECK_PYTHON) scripts/check_footprint.py --reference $(RELEASE_FLOORPLAN_DEF) \
		--design $(GRADE90_RESULTS)/2_floorplan.def

FOOTPRINT_CASES := tests/cases/footprint_bad
check-footprint-self-test:
	$(CHECK_PYTHON) scripts/check_footprint.py --reference $(RELEASE_FLOORPLAN_DEF) --self-test
	$(CHECK_PYTHON) scripts/check_footprint.py --reference $(FOOTPRINT_CASES)/footprint.def \
		--design $(FOOTPRINT_CASES)/pin_moved.def; test $$? -eq 1
	$(CHECK_PYTHON) scripts/check_footprint.py --reference $(FOOTPRINT_CASES)/footprint.def \
		--design $(FOOTPRINT_CASES)/pin_unreadable.def; test $$? -eq 2

# The grade's abstract must have release 1.0's outline and pins; the check must find a copy of
# release 1.0's that is one row taller with a moved pin.
check-abstract-grade90:
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --self-test
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --design build/views_grade90/cfr.lef

# CONTINUOUS INTEGRATION
# The flow runs through global and detailed placement with its stop conditions, then the
# equivalence proof and the early sign-off check run on what it placed.
.PHONY: ci ci-layout ci-grade90 bench-grade90
# Release 1.6's bench group, unit benches, four-state check, synthesis, proof and placement, as
# the current full-size release, take the place of the earlier releases' groups, so that CI keeps
# to its time. The earlier releases' sources are unchanged, and their groups run in the whole
# sign-off.
ci:
	$(MAKE) --no-print-directory r16-source r16-metal-source
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory bench-r16 > build/ci-bench-r16.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory bench unit model-test xcheck xcheck-self-test hold-report-self-test ci-layout \
		unit-r16 model-test-r16 xcheck-r16 xcheck-r16-self-test ci-r16 || status=1; \
	wait $$bench || status=1; \
	cat build/ci-bench-r16.log; \
	exit $$status

ci-layout: SCAN_NETLIST = $(PLACED_NETLIST)
ci-layout: place-ci check-floorplan-bad
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory early EARLY_DESIGN=$(LAYOUT_RESULTS)/3_place.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PLACED_NETLIST)

# The 90 MHz grade is synthesized and proved register by register against release 1.3's RTL,
# the proof's planted fault is run, and the grade is placed in release 1.0's floorplan, which
# ci-layout has built. The placed floorplan is compared with the release's, and the early
# sign-off check reads its constraints and taps. Its bench runs in the whole sign-off run only,
# since it would take CI past its time.
ci-grade90: grade90-speed-proof grade90-speed-proof-self-test check-footprint-self-test
	$(MAKE) --no-print-directory place-ci $(GRADE90_LAYOUT_VARS) CHECK_FLOORPLAN_OPTIONS=--outline-from-release
	$(MAKE) --no-print-directory check-footprint-grade90
	signoff run $(GRADE90_SIGNOFF_CONFIG) --early $(GRADE90_RESULTS)/3_place.def --out build/signoff/early_grade90 \
		-j $(SIGNOFF_THREADS)

bench-grade90: eco2-source
	signoff run $(GRADE90_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench_grade90
