# RELEASE 1.3 UNIT BENCHES, MODEL AND FOUR-STATE CHECK
# They run on release 1.3's copy of the sources, which the ECO 2 patches make. The names below
# are expanded in the recipes, so this file can be read before the copy's names are set.
ECO2_UNIT_DIR = build/eco2_unit
ECO2_CHECK_DIR = build/checks_eco2

.PHONY: unit-eco2 model-test-eco2 xcheck-eco2 xcheck-eco2-self-test

# The port-0 write benches with their planted faults, the capture-stop bench with its own, the
# control benches, and the pool and chain units, all of which now take the late reset flag.
unit-eco2: eco2-source
	BUILD_DIR=$(ECO2_UNIT_DIR)/reset_writes $(ECO2_SRC)/tests/unit/run_reset_writes.sh
	BUILD_DIR=$(ECO2_UNIT_DIR)/reset_writes_self_test $(ECO2_SRC)/tests/unit/run_reset_writes.sh --self-test
	BUILD_DIR=$(ECO2_UNIT_DIR)/capture_drop $(ECO2_SRC)/tests/unit/run_capture_drop.sh
	BUILD_DIR=$(ECO2_UNIT_DIR)/capture_drop $(ECO2_SRC)/tests/unit/run_capture_drop.sh --self-test
	BUILD_DIR=$(abspath $(ECO2_UNIT_DIR)/control) $(ECO2_SRC)/tests/unit/run_control.sh
	UNIT_BUILD=$(abspath $(ECO2_UNIT_DIR)/units) $(ECO2_SRC)/tests/unit/run.sh lint cpg_pool chain

model-test-eco2: eco2-source
	cd $(ECO2_SRC) && python3 -m unittest discover -s tests -p 'test_*.py'

# The copy holds its own four-state testbench, which adds the port-0 check of every macro, so the
# check runs from the copy's root, where the rule finds that testbench.
xcheck-eco2: eco2-source
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(abspath tools/sim.mk) xcheck \
		XCHECK_RTL=$(abspath $(ECO2_SRC)/rtl) CHECK_DIR=$(abspath $(ECO2_CHECK_DIR))

# The planted unknown select shows only at the macro pins, so the check must fail there.
xcheck-eco2-self-test: eco2-source
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(abspath tools/sim.mk) xcheck-self-test \
		XCHECK_RTL=$(abspath $(ECO2_SRC)/rtl) CHECK_DIR=$(abspath $(ECO2_CHECK_DIR)) \
		XCHECK_PATCH=$(abspath $(ECO2_SRC)/tests/cases/eco2_xcheck_select_unknown.patch)
	grep -q "XCHECK capture buffer [0-3] csb0/web0 is " $(ECO2_CHECK_DIR)/xcheck_bad/run/xcheck.log
	@echo "XCHECK SELF-TEST PASS: the unknown capture select is found at the macro pins"
