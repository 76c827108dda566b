# SPARE CELLS
# The spare report reads a layout's DEF, by default the routed one of the check variables; the
# floorplan and clock checks confirm the ties of every spare input in their own runs. Each check
# has a self-test on a bad input that passes only when the check fails there. ROUTED_DEF and
# CHECK_DIR are set by the Makefile and the variables of each layout, so names are expanded late.
SPARE_DEF ?= $(ROUTED_DEF)
SPARE_CASES := tests/cases/spares
SPARE_KIT_LEFS = $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_DIR)/lef/$(m).lef)

.PHONY: spare-report spare-report-self-test spare-report-layout-self-test check-floorplan-spares-bad \
	clock-report-spares-self-test spares-self-test

spare-report:
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/spare_report.py --def $(SPARE_DEF) --cell-lef $(LAYOUT_CELL_LEF) \
		--macro-lef $(LAYOUT_MACRO_LEFS) --json $(CHECK_DIR)/spare_report.json $(SPARE_REPORT_OPTIONS) > $(CHECK_DIR)/spare_report.txt; \
		status=$$?; cat $(CHECK_DIR)/spare_report.txt; exit $$status

# A layout with no spare cell beside one register must fail with that register named, and a
# missing layout must end as a check that cannot run.
spare-report-self-test:
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/spare_report.py --def $(SPARE_CASES)/far.def --cell-lef $(LAYOUT_CELL_LEF) \
		--macro-lef $(SPARE_KIT_LEFS) > $(CHECK_DIR)/spare_report_far.txt; test $$? -eq 1
	grep -q '^FAIL register u_out_fifo.read_pointer\[0\]\$$_DFF_P_ is .* from the nearest sky130_fd_sc_hd__sdfrtp_1' \
		$(CHECK_DIR)/spare_report_far.txt
	! grep -q '^FAIL port-0 pin\|^FAIL register u_core_regs' $(CHECK_DIR)/spare_report_far.txt
	$(CHECK_PYTHON) scripts/spare_report.py --def $(SPARE_CASES)/no_such_layout.def --cell-lef $(LAYOUT_CELL_LEF) \
		--macro-lef $(SPARE_KIT_LEFS); test $$? -eq 2
	@echo "SPARE REPORT SELF-TEST PASS: the register without a group is found"

# On a layout with spares: it passes as built and fails with one group removed.
spare-report-layout-self-test:
	$(CHECK_PYTHON) scripts/spare_report.py --self-test --def $(SPARE_DEF) --cell-lef $(LAYOUT_CELL_LEF) \
		--macro-lef $(LAYOUT_MACRO_LEFS) $(SPARE_SELF_TEST_OPTIONS)

# One spare flop has its clock on clk_core; it must be the only spare fault, and no spare flop
# may count as a scan flop on no chain.
check-floorplan-spares-bad:
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(SPARE_CASES)/untied.def --netlist $(SPARE_CASES)/cfr.v \
		--chains $(SPARE_CASES)/chains.json --settings $(SPARE_CASES)/settings.mk --outline-from-release \
		--cell-lef $(LAYOUT_CELL_LEF) --macro-lef $(SPARE_KIT_LEFS) > $(CHECK_DIR)/check_floorplan_spares.txt; \
		test $$? -eq 1
	test "$$(grep -c '^FAIL spare ' $(CHECK_DIR)/check_floorplan_spares.txt)" -eq 1
	grep -q '^FAIL spare spare_g01_flop0 input CLK is on clk_core' $(CHECK_DIR)/check_floorplan_spares.txt
	! grep -q 'on no chain' $(CHECK_DIR)/check_floorplan_spares.txt
	@echo "FLOORPLAN SPARE SELF-TEST PASS: the untied spare input is found"

clock-report-spares-self-test: parasitics
	$(CHECK_PYTHON) scripts/clock_report.py --sta $(CHECK_STA) --def $(ROUTED_DEF) --spef '$(CORNER_SPEF)' \
		--work $(abspath $(CHECK_DIR))/clock_spares_self_test --spare-self-test tests/cases/clock_spare_untied.tcl

spares-self-test: spare-report-self-test check-floorplan-spares-bad clock-report-spares-self-test
