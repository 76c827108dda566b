# RELEASE 1.3 ECO
# ECO 2 (run E2) patches release 1.3's cones into the routed database of ECO 1 (E1) with ECO 1's
# synthesis, equivalence and layout rules, run in a sub-make with the settings below. Its cells
# and nets take the prefix eco2_ and its flow variant is eco2. ECO2_DIR and ECO2_SRC are set in
# the Makefile, so everything here is expanded late.
ECO2_START = build/eco/layout/final
ECO2_VARS = ECO_DIR=$(ECO2_DIR) ECO_SRC=$(ECO2_SRC) ECO_NAME=eco2 ECO_TITLE='ECO 2 on the release 1.1 layout' \
	ECO_REGISTERS=eco2/registers.txt ECO_START_NETLIST=build/eco/synth/cfr.v ECO_START_ROUTED=$(ECO2_START)/cfr \
	ECO_START_CHAINS=$(ECO2_START)/chains.json ECO_START_PARASITICS=build/eco/parasitics \
	ECO_START_STAMPS='build/eco/synth/key-*' ECO_START_KEYS=build/eco/layout/work/final.key \
	ECO_CONE_OPTIONS='--reuse-trees --merge-free-gates --near-sources' ECO_SCAN_OPTIONS='ECO_LEAF_SINKS=5 ECO_LEAF_TOTAL=25 ECO_LEAF_MOVE=100 ECO_CHAIN_SAME_LEAF=1'

.PHONY: eco2-synth eco2-equiv eco2-layout eco2-layout-report

eco2-synth: eco2-source
	+$(MAKE) --no-print-directory eco-synth-run $(ECO2_VARS)

eco2-equiv: eco2-synth
	+$(MAKE) --no-print-directory eco-equiv-keyed $(ECO2_VARS)

eco2-layout: eco-layout eco2-synth
	+$(MAKE) --no-print-directory eco-layout-run $(ECO2_VARS)

eco2-layout-report:
	+$(MAKE) --no-print-directory eco-layout-report $(ECO2_VARS)

# RELEASE 1.3 VIEWS AND OWN CHECKS
# The same views and checks as for release 1.1, on E2's routed layout and its own extraction, with
# release 1.3's four-state check and the late reset flag's ordering check. The hold report counts
# the repair's buffers of the release and of both ECOs.
ECO2_FINAL = $(ECO2_DIR)/layout/final
ECO2_PARASITICS = $(ECO2_DIR)/parasitics
ECO2_CHECK_DIR = build/checks_eco2
ECO2_HOLD_PATTERN = (eco1_|eco2_)?hold\d+
ECO2_VIEWS_VARS = VIEWS_ODB=$(ECO2_FINAL)/cfr.odb VIEWS_DEF=$(ECO2_FINAL)/cfr.def VIEWS_GDS=$(ECO2_FINAL)/cfr.gds \
	VIEWS_CHAINS=$(ECO2_FINAL)/chains.json VIEWS_DIR=build/views_eco2 VIEWS_WORK=build/views_eco2_work \
	PARASITICS_DEF=$(ECO2_FINAL)/cfr.def PARASITICS_DIR=$(ECO2_PARASITICS) CHECK_DIR=$(ECO2_CHECK_DIR) \
	VIEWS_SIGNOFF_SLACK=build/signoff/cfr_eco2_views_slack VIEWS_SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG) \
	HOLD_PATTERN='$(ECO2_HOLD_PATTERN)'
ECO2_CHECK_VARS = ROUTED_DEF=$(ECO2_FINAL)/cfr.def ROUTED_NETLIST=$(ECO2_FINAL)/cfr.v SCAN_CHAINS=$(ECO2_FINAL)/chains.json \
	PARASITICS_DEF=$(ECO2_FINAL)/cfr.def PARASITICS_DIR=$(ECO2_PARASITICS) \
	CORNER_SPEF='$(ECO2_PARASITICS)/cfr_{corner}.spef' CHECK_DIR=$(ECO2_CHECK_DIR) XCHECK_RTL=$(ECO2_SRC)/rtl \
	HOLD_PATTERN='$(ECO2_HOLD_PATTERN)'

.PHONY: views-eco2 own-checks-eco2 check-floorplan-eco2 check-abstract-eco2
views-eco2: eco2-layout
	$(MAKE) --no-print-directory views $(ECO2_VIEWS_VARS)
	$(MAKE) --no-print-directory check-abstract-eco2

own-checks-eco2: eco2-layout
	$(MAKE) --no-print-directory xcheck-eco2
	$(MAKE) --no-print-directory own-checks-layout reset-order reset-order-self-test $(ECO2_CHECK_VARS)
	$(MAKE) --no-print-directory check-floorplan-eco2

# The final DEF loses the keep-out's routing blockages in the stock final step, as E1's does, so
# the check reads the copy written with them.
check-floorplan-eco2:
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(ECO2_FINAL)/cfr_blockages.def --netlist $(ECO2_DIR)/synth/cfr.v \
		--chains $(ECO2_FINAL)/chains.json --settings flow/config.mk $(LAYOUT_ABS)/gen/floorplan.mk \
		--cell-lef $(LAYOUT_CELL_LEF) --macro-lef $(LAYOUT_MACRO_LEFS)

# E2's abstract must have release 1.0's outline and pins.
check-abstract-eco2:
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --self-test
	$(CHECK_PYTHON) scripts/check_abstract.py --reference build/views/cfr.lef --design build/views_eco2/cfr.lef
