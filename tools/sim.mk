# FOUR-STATE RESET CHECK
# The simulator runs the RTL from X with the kit's SRAM models, and the testbench fails on any X or Z
# at a control output once every reset has been applied and released.

SIM ?= poppy
CHECK_DIR ?= build/checks
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_BAD_DIR := $(CHECK_DIR)/xcheck_bad
XCHECK_PATCH ?= tests/cases/xcheck_scratch_no_reset.patch
XCHECK_RTL ?= rtl
# Defines for the RTL, as NAME=VALUE words. Each option brings its own leading space, so that the
# command is unchanged when there are none.
XCHECK_DEFINES ?=
XCHECK_DEFINE_OPTIONS = $(foreach define,$(XCHECK_DEFINES), -D$(define))
XCHECK_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# The SRAM models print every access, so run-time copies are made with VERBOSE off.
define xcheck_run
	rm -rf $(2) && mkdir -p $(2)
	for macro in $(XCHECK_SRAMS); do \
		sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(KIT_SRAM_VERILOG)/$$macro.v > $(2)/$$macro.v || exit 1; \
	done
	cd $(2) && $(SIM) sim --timescale 1ns/1ps --top cfr_xcheck_tb --seed 1 -DFUNCTIONAL -DUNIT_DELAY=$(XCHECK_DEFINE_OPTIONS) \
		$(XCHECK_SRAMS:%=%.v) $(KIT_CELL_VERILOG)/primitives.v $(KIT_CELL_VERILOG)/sky130_fd_sc_hd.v \
		$(1)/*.sv $(abspath tests/xcheck/cfr_xcheck_tb.sv) > xcheck.log 2>&1; \
		echo $$? > exit_code
	grep -E "^(ERROR|XCHECK)" $(2)/xcheck.log | head -20
endef

.PHONY: xcheck xcheck-self-test

xcheck:
	$(call xcheck_run,$(abspath $(XCHECK_RTL)),$(XCHECK_DIR))
	test "$$(cat $(XCHECK_DIR)/exit_code)" = 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

xcheck-self-test:
	rm -rf $(XCHECK_BAD_DIR)/copy && mkdir -p $(XCHECK_BAD_DIR)/copy
	cp -r $(XCHECK_RTL) $(XCHECK_BAD_DIR)/copy/rtl
	patch -p1 -d $(XCHECK_BAD_DIR)/copy < $(XCHECK_PATCH)
	$(call xcheck_run,$(abspath $(XCHECK_BAD_DIR)/copy/rtl),$(XCHECK_BAD_DIR)/run)
	test "$$(cat $(XCHECK_BAD_DIR)/run/exit_code)" != 0
	grep -q "^XCHECK FAIL" $(XCHECK_BAD_DIR)/run/xcheck.log
	grep -q "XCHECK .* is " $(XCHECK_BAD_DIR)/run/xcheck.log
	@echo "XCHECK SELF-TEST PASS: the patched RTL fails"

# TIMING SESSIONS OF THE CLOCK AND HOLD REPORTS
CHECK_STA ?= laypnr
