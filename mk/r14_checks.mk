# RELEASE 1.4 UNIT BENCHES, MODEL AND FOUR-STATE CHECK
# They run on release 1.4's copy of the sources at the 75 MHz grade with METAL 0, as release 1.4's
# own design file sets them. The names below are expanded in the recipes, so this file can be read
# before the copy's names are set.
R14_UNIT_DIR = build/r14_unit
R14_CHECK_DIR = build/checks_r14
R14_CHECK_GRADE = 75
R14_CHECK_METAL = 0

.PHONY: unit-r14 model-test-r14 xcheck-r14 xcheck-r14-self-test

# Release 1.3's unit benches with their planted faults. The control benches hold the register port,
# which now reads REVISION, so they take the grade and the METAL value.
unit-r14: r14-source
	BUILD_DIR=$(R14_UNIT_DIR)/reset_writes $(R14_SRC)/tests/unit/run_reset_writes.sh
	BUILD_DIR=$(R14_UNIT_DIR)/reset_writes_self_test $(R14_SRC)/tests/unit/run_reset_writes.sh --self-test
	BUILD_DIR=$(R14_UNIT_DIR)/capture_drop $(R14_SRC)/tests/unit/run_capture_drop.sh
	BUILD_DIR=$(R14_UNIT_DIR)/capture_drop $(R14_SRC)/tests/unit/run_capture_drop.sh --self-test
	CFR_GRADE=$(R14_CHECK_GRADE) CFR_METAL=$(R14_CHECK_METAL) BUILD_DIR=$(abspath $(R14_UNIT_DIR)/control) \
		$(R14_SRC)/tests/unit/run_control.sh
	UNIT_BUILD=$(abspath $(R14_UNIT_DIR)/units) $(R14_SRC)/tests/unit/run.sh lint cpg_pool chain

model-test-r14: r14-source
	cd $(R14_SRC) && python3 -m unittest discover -s tests -p 'test_*.py'

xcheck-r14: r14-source
	$(MAKE) --no-print-directory -C $(R14_SRC) -f $(abspath tools/sim.mk) xcheck \
		XCHECK_RTL=$(abspath $(R14_SRC)/rtl) CHECK_DIR=$(abspath $(R14_CHECK_DIR)) \
		XCHECK_DEFINES=CFR_GRADE=$(R14_CHECK_GRADE)

# Two planted faults, each of which must fail where it shows: a REVISION bit without a driver in
# the read data of 0x00B, and release 1.3's unknown capture select at the macro pins.
xcheck-r14-self-test: r14-source
	$(MAKE) --no-print-directory -C $(R14_SRC) -f $(abspath tools/sim.mk) xcheck-self-test \
		XCHECK_RTL=$(abspath $(R14_SRC)/rtl) CHECK_DIR=$(abspath $(R14_CHECK_DIR)) \
		XCHECK_DEFINES=CFR_GRADE=$(R14_CHECK_GRADE) \
		XCHECK_PATCH=$(abspath $(R14_SRC)/tests/cases/r14_xcheck_revision_open.patch)
	grep -q "XCHECK reg_rdata of address 00b is " $(R14_CHECK_DIR)/xcheck_bad/run/xcheck.log
	$(MAKE) --no-print-directory -C $(R14_SRC) -f $(abspath tools/sim.mk) xcheck-self-test \
		XCHECK_RTL=$(abspath $(R14_SRC)/rtl) CHECK_DIR=$(abspath $(R14_CHECK_DIR)) \
		XCHECK_DEFINES=CFR_GRADE=$(R14_CHECK_GRADE) \
		XCHECK_PATCH=$(abspath $(R14_SRC)/tests/cases/eco2_xcheck_select_unknown.patch)
	grep -q "XCHECK capture buffer [0-3] csb0/web0 is " $(R14_CHECK_DIR)/xcheck_bad/run/xcheck.log
	@echo "XCHECK SELF-TEST PASS: the open REVISION bit is found in the read data, the unknown select at the macros"
