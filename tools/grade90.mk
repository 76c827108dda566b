# THE 90 MHZ GRADE
# gatesyn synthesizes release 1.3's sources again at the grade's period, eqcheck proves the
# netlist against them, and laypnr lays it out with the stock flow in release 1.0's footprint.
# ECO2_SRC is set in the Makefile after this file is read, so the names below are expanded late
# and the keys are worked out in the recipes.

GRADE90_DIR := build/grade90
# Speed patches, if any, restructure a path inside its stage. They are applied after ECO 2's to a
# copy of their own, so that release 1.3's copy never sees them.
GRADE90_SPEED_PATCHES := $(sort $(wildcard grade90/speed/*.patch))
GRADE90_SRC := $(GRADE90_DIR)/src
GRADE90_RTL = $(if $(GRADE90_SPEED_PATCHES),$(GRADE90_SRC)/rtl,$(ECO2_SRC)/rtl)
GRADE90_SYNTH_DIR := $(GRADE90_DIR)/synth
GRADE90_NETLIST := $(GRADE90_SYNTH_DIR)/cfr.v
GRADE90_SDC_DIR := constraints/grade90
GRADE90_SYNTH_SCRIPT := tools/synth_grade90.tcl
GRADE90_EQ_DIR := $(GRADE90_DIR)/eq
GRADE90_LAYOUT_DIR := $(GRADE90_DIR)/layout
GRADE90_CONFIG := flow/grade90/config.mk
GRADE90_THREADS ?= 8
# The release layout is built first, since the grade takes its floorplan from it; a working run
# on a built release may leave this empty.
GRADE90_NEEDS ?= layout

.PHONY: grade90-source grade90-synth grade90-equiv grade90-equiv-run grade90-layout \
	grade90-speed-proof grade90-speed-proof-run grade90-speed-proof-self-test

grade90-source: eco2-source
	+$(if $(GRADE90_SPEED_PATCHES), \
	key=$$({ cat $(GRADE90_SPEED_PATCHES); ls $(ECO2_SRC)/key-*; } | sha256sum | cut -c1-16); \
	if [ ! -e $(GRADE90_SRC)/key-$$key ]; then \
		rm -rf $(GRADE90_SRC) && mkdir -p $(GRADE90_SRC) && cp -r $(ECO2_SRC)/rtl $(GRADE90_SRC)/ && \
		for patch in $(GRADE90_SPEED_PATCHES); do \
			echo "grade90: $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(GRADE90_SRC) < $$patch || exit 1; \
		done && touch $(GRADE90_SRC)/key-$$key; \
	fi, true)

grade90-synth: grade90-source
	+rtl="$$(ls $(GRADE90_RTL)/*.sv | LC_ALL=C sort)"; \
	key=$$({ cat $$rtl $(GRADE90_SYNTH_SCRIPT) $(GRADE90_SDC_DIR)/cfr_func.sdc; printf '%s\n' '$(N_CPG)'; \
		$(GATESYN) --version; } | sha256sum | cut -c1-16); \
	if [ ! -e $(GRADE90_SYNTH_DIR)/key-$$key ]; then \
		rm -rf $(GRADE90_SYNTH_DIR) && mkdir -p $(GRADE90_SYNTH_DIR)/rtl && cp $$rtl $(GRADE90_SYNTH_DIR)/rtl/ && \
		$(GATESYN) --run-record $(GRADE90_SYNTH_DIR)/run.json $(GRADE90_SYNTH_SCRIPT) $(GRADE90_SYNTH_DIR) $(N_CPG) \
			$(GRADE90_SDC_DIR)/cfr_func.sdc $$(ls $(GRADE90_SYNTH_DIR)/rtl/*.sv | LC_ALL=C sort) \
			> $(GRADE90_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(GRADE90_SYNTH_DIR)/synth.log; exit 1; }; \
		grep -h 'FLOW-04[0-4]\|PROOF-001' $(GRADE90_SYNTH_DIR)/synth.log; \
		cat $(GRADE90_SYNTH_DIR)/counts.txt; \
		touch $(GRADE90_SYNTH_DIR)/key-$$key; \
	fi

# eqcheck proves the grade's netlist equal to the RTL that it was synthesized from, once for each
# synthesis key, as the release's equiv target does.
grade90-equiv: grade90-synth
	+key=$$({ ls $(GRADE90_SYNTH_DIR)/key-*; cat tools/eqcheck.yaml tools/strip_ports.py; $(EQCHECK) --version; } \
		| sha256sum | cut -c1-16); \
	if [ ! -e $(GRADE90_EQ_DIR)/key-$$key ]; then \
		$(MAKE) --no-print-directory grade90-equiv-run && touch $(GRADE90_EQ_DIR)/key-$$key; \
	fi

grade90-equiv-run: SYNTH_DIR = $(GRADE90_SYNTH_DIR)
grade90-equiv-run: SYNTH_COPY = $(sort $(wildcard $(GRADE90_SYNTH_DIR)/rtl/*.sv))
grade90-equiv-run: EQ_DIR = $(GRADE90_EQ_DIR)
grade90-equiv-run: EQ_NETLIST = $(GRADE90_NETLIST)
grade90-equiv-run:
	$(run_eqcheck)

# LAYOUT
# The release's layout stages run in a folder of their own with the grade's netlist, settings and
# functional constraints; the key adds the grade's files and the release floorplan to the release's.
GRADE90_LAYOUT_VARS = LAYOUT_DIR=$(GRADE90_LAYOUT_DIR) SYNTH_NETLIST=$(GRADE90_NETLIST) \
	FUNC_SDC=$(GRADE90_SDC_DIR)/cfr_func.sdc LAYOUT_CONFIG=$(GRADE90_CONFIG) \
	FLOORPLAN_FROM=$(LAYOUT_ABS)/gen LAYOUT_THREADS=$(GRADE90_THREADS) \
	LAYOUT_EXTRA_KEY_INPUTS="$(GRADE90_LAYOUT_KEY_INPUTS)"
# The baseline script only reads release 1.1's layout.
GRADE90_LAYOUT_KEY_INPUTS = $(filter-out flow/grade90/baseline.tcl,$(sort $(wildcard flow/grade90/*))) \
	$(sort $(wildcard $(GRADE90_SDC_DIR)/*.sdc)) $(LAYOUT_ABS)/gen/floorplan.tcl

grade90-layout: grade90-synth $(GRADE90_NEEDS)
	$(MAKE) --no-print-directory layout $(GRADE90_LAYOUT_VARS)

# SPEED PROOF
# The grade's netlist is proved against release 1.3's RTL register by register, so that a speed
# patch stands only if every register keeps its next-state function. The proof must find the
# planted wrong sign extension of one contribution to the CPG pool sum.
GRADE90_PLANTED := tests/cases/grade90_wrong_sign_extension.patch
GRADE90_PLANTED_DIR := $(GRADE90_DIR)/planted

grade90-speed-proof: grade90-synth
	+key=$$({ ls $(GRADE90_SYNTH_DIR)/key-* $(ECO2_SRC)/key-*; cat tools/eqcheck_paired.yaml tools/strip_ports.py; \
		$(EQCHECK) --version; } | sha256sum | cut -c1-16); \
	if [ ! -e $(GRADE90_DIR)/speed_eq/key-$$key ]; then \
		$(MAKE) --no-print-directory grade90-speed-proof-run && touch $(GRADE90_DIR)/speed_eq/key-$$key; \
	fi

grade90-speed-proof-run: SYNTH_DIR = $(GRADE90_PROOF_SYNTH_DIR)
grade90-speed-proof-run: SYNTH_COPY = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))
grade90-speed-proof-run: EQ_DIR = $(GRADE90_PROOF_DIR)
grade90-speed-proof-run: EQ_NETLIST = $(GRADE90_PROOF_SYNTH_DIR)/cfr.v
grade90-speed-proof-run: EQ_CONFIG = tools/eqcheck_paired.yaml
GRADE90_PROOF_SYNTH_DIR ?= $(GRADE90_SYNTH_DIR)
GRADE90_PROOF_DIR ?= $(GRADE90_DIR)/speed_eq
grade90-speed-proof-run:
	$(run_eqcheck)

# The fault lies behind register writes that no bounded run from reset reaches, so eqcheck finds
# the differing sum bits but no trace and ends without an answer (exit 2). The test passes only if
# the proof fails and names the pool sum among the points that differ.
grade90-speed-proof-self-test: eco2-source
	rm -rf $(GRADE90_PLANTED_DIR) && mkdir -p $(GRADE90_PLANTED_DIR)/src $(GRADE90_PLANTED_DIR)/synth/rtl
	cp -r $(ECO2_SRC)/rtl $(GRADE90_PLANTED_DIR)/src/
	patch -p1 -s --no-backup-if-mismatch -d $(GRADE90_PLANTED_DIR)/src < $(GRADE90_PLANTED)
	cp $(GRADE90_PLANTED_DIR)/src/rtl/*.sv $(GRADE90_PLANTED_DIR)/synth/rtl/
	$(GATESYN) --run-record $(GRADE90_PLANTED_DIR)/synth/run.json $(GRADE90_SYNTH_SCRIPT) $(GRADE90_PLANTED_DIR)/synth \
		$(N_CPG) $(GRADE90_SDC_DIR)/cfr_func.sdc $$(ls $(GRADE90_PLANTED_DIR)/synth/rtl/*.sv | LC_ALL=C sort) \
		> $(GRADE90_PLANTED_DIR)/synth/synth.log 2>&1 || { tail -n 20 $(GRADE90_PLANTED_DIR)/synth/synth.log; exit 1; }
	! $(MAKE) --no-print-directory grade90-speed-proof-run GRADE90_PROOF_SYNTH_DIR=$(GRADE90_PLANTED_DIR)/synth \
		GRADE90_PROOF_DIR=$(GRADE90_PLANTED_DIR)/eq
	$(PYTHON) tools/planted_caught.py --log $(GRADE90_PLANTED_DIR)/eq/run.log \
		--reference $(GRADE90_PLANTED_DIR)/eq/in/ref.v --register u_cpg_pool.sum_i
	@echo "SPEED PROOF SELF-TEST PASS: the proof refuses the planted wrong sign extension at the pool sum"
