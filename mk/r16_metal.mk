# RELEASE 1.6 METAL TRIAL
# The trial starts from the routed 75 MHz layout of release 1.6. Its stage is in
# tools/r16_metal.mk; this file names its folders and runs the report and the own checks on it.
# The start's folders and settings can be set on the command line, so that the stage and its
# checks can run on another routed layout of the same function.
R16_TRIAL_LAYOUT ?= build/r16/layout
R16_TRIAL_CONFIG ?= flow/r16/config.mk
R16_TRIAL_START ?= $(R16_TRIAL_LAYOUT)/results/sky130hd/cfr/base/6_final.odb
R16_TRIAL_START_DEF ?= $(R16_TRIAL_LAYOUT)/results/sky130hd/cfr/base/6_final.def
R16_TRIAL_CHAINS ?= $(R16_TRIAL_LAYOUT)/results/sky130hd/cfr/base/3_chains.json
R16_TRIAL_START_PARASITICS ?= build/r16/parasitics
R16_TRIAL_DIR ?= build/r16_metal
R16_TRIAL_NETLIST ?= $(R16_TRIAL_DIR)/synth/cfr.v
R16_TRIAL_SDC ?= constraints/cfr_func.sdc
R16_TRIAL_LIST := flow/r16/metal_trial.txt
R16_TRIAL_TIE := u_regs.u_revision.g_bit[0].u_tie.u_cell
R16_TRIAL_BASE ?= 0x16
R16_TRIAL_FINAL = $(R16_TRIAL_DIR)/layout/final
R16_TRIAL_PARASITICS = $(R16_TRIAL_DIR)/parasitics
R16_TRIAL_CHECK_DIR ?= build/checks_r16_metal
R16_TRIAL_MACRO_LEFS = $(foreach m,$(LAYOUT_SRAMS),$(R16_TRIAL_LAYOUT)/macros/$(m).lef)
# The register channel under the north pins, in um: the whole width, from the capture row's top
# (flow/r16/channel.json) to the core's top.
R16_TRIAL_CHANNEL ?= 0 1884.5 2922.38 1988.32
R16_SPARE_CASES := tests/cases/r16_spares

.PHONY: r16-metal-parasitics r16-metal-report r16-metal-revision-ties check-spares-used \
	check-spares-used-bad check-spares-used-bad-trial r16-metal-checks

r16-metal-parasitics:
	$(MAKE) --no-print-directory parasitics PARASITICS_DEF=$(R16_TRIAL_FINAL)/cfr.def \
		PARASITICS_DIR=$(R16_TRIAL_PARASITICS)
	$(MAKE) --no-print-directory parasitics PARASITICS_DEF=$(R16_TRIAL_START_DEF) \
		PARASITICS_DIR=$(R16_TRIAL_START_PARASITICS)

# Spares' distances, the wires of the touched nets and the slack through the spares in every mode
# and corner, on the trial's own extraction and, for the path before the change, on the start's.
r16-metal-report: r16-metal-parasitics
	$(CHECK_PYTHON) scripts/metal_trial_report.py --sta $(CHECK_STA) --trial $(R16_TRIAL_LIST) \
		--def $(R16_TRIAL_FINAL)/cfr.def --spef '$(R16_TRIAL_PARASITICS)/cfr_{corner}.spef' \
		--start-def $(R16_TRIAL_START_DEF) --start-spef '$(R16_TRIAL_START_PARASITICS)/cfr_{corner}.spef' \
		--sdc '$(CHECK_SDC)' --channel $(R16_TRIAL_CHANNEL) --work $(abspath $(R16_TRIAL_CHECK_DIR))/metal_trial

# The tie rule is the release's own, one tie cell per bit, with METAL 0x01.
r16-metal-revision-ties:
	$(CHECK_PYTHON) scripts/check_revision_ties.py $(R16_TRIAL_FINAL)/cfr.v --grade 75 --base $(R16_TRIAL_BASE) \
		--metal 1 --self-test

# SPARE TIES
# Both spare checks take the trial's list: the listed spares must be driven by logic and every other
# spare input must stay on its tie. The final DEF has lost the keep-out's routing blockages, as every
# layout's final DEF does, so the floorplan check's five faults on them are the only ones allowed.
check-spares-used: r16-metal-parasitics
	mkdir -p $(R16_TRIAL_CHECK_DIR)
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(R16_TRIAL_FINAL)/cfr.def --netlist $(R16_TRIAL_NETLIST) \
		--chains $(R16_TRIAL_FINAL)/chains.json \
		--settings flow/config.mk $(R16_TRIAL_CONFIG) $(R16_TRIAL_LAYOUT)/gen/floorplan.mk --outline-from-release \
		--north-channel $(R16_NORTH_CHANNEL) \
		--cell-lef $(LAYOUT_CELL_LEF) --macro-lef $(R16_TRIAL_MACRO_LEFS) --used-spares $(R16_TRIAL_LIST) \
		> $(R16_TRIAL_CHECK_DIR)/check_floorplan_used.txt; test $$? -le 1
	cat $(R16_TRIAL_CHECK_DIR)/check_floorplan_used.txt
	grep -q '^spares: 2 of them listed as used' $(R16_TRIAL_CHECK_DIR)/check_floorplan_used.txt
	grep -q '^check_floorplan: [0-9]* faults' $(R16_TRIAL_CHECK_DIR)/check_floorplan_used.txt
	! grep '^FAIL' $(R16_TRIAL_CHECK_DIR)/check_floorplan_used.txt \
		| grep -v '^FAIL no met[1-5] routing blockage over the keep-out and its guard$$'
	$(CHECK_PYTHON) scripts/clock_report.py --sta $(CHECK_STA) --def $(R16_TRIAL_FINAL)/cfr.def \
		--spef '$(R16_TRIAL_PARASITICS)/cfr_{corner}.spef' --sdc '$(CHECK_SDC)' --used-spares $(R16_TRIAL_LIST) \
		--work $(abspath $(R16_TRIAL_CHECK_DIR))/clock_used
	@echo "SPARES USED PASS: exactly the listed spares are off their ties"

# A small trial whose second spare inverter carries the bit, checked with its own list and with a
# list that names the group's first NAND gate in place of that inverter: the NAND gate stays on its
# tie and the inverter is used unlisted. Both checks must pass on the right list and report exactly
# those three inputs on the wrong one.
R16_SPARE_CASE_FLOORPLAN = $(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(R16_SPARE_CASES)/trial.def \
	--netlist $(R16_SPARE_CASES)/cfr.v --settings $(SPARE_CASES)/settings.mk --outline-from-release \
	--cell-lef $(LAYOUT_CELL_LEF) --macro-lef $(SPARE_KIT_LEFS)
R16_SPARE_CASE_CLOCK = $(CHECK_PYTHON) scripts/clock_report.py --sta $(CHECK_STA) --def $(R16_SPARE_CASES)/trial.def \
	--spef none --sdc $(R16_SPARE_CASES)/trial.sdc --modes func --corners ss_100C_1v60

check-spares-used-bad:
	mkdir -p $(CHECK_DIR)
	$(R16_SPARE_CASE_FLOORPLAN) --used-spares $(R16_SPARE_CASES)/used.txt > $(CHECK_DIR)/spares_used_right.txt; \
		test $$? -eq 1
	grep -q '^spares: 2 of them listed as used' $(CHECK_DIR)/spares_used_right.txt
	! grep 'FAIL.*spare' $(CHECK_DIR)/spares_used_right.txt
	$(R16_SPARE_CASE_FLOORPLAN) --used-spares $(R16_SPARE_CASES)/used_wrong.txt > $(CHECK_DIR)/spares_used_wrong.txt; \
		test $$? -eq 1
	grep 'FAIL.*spare' $(CHECK_DIR)/spares_used_wrong.txt
	test "$$(grep -c 'FAIL.*spare' $(CHECK_DIR)/spares_used_wrong.txt)" -eq 3
	grep -qx 'FAIL spare spare_g00_inv1 input A is on metal_trial_inverted, driven by spare_g00_inv0/Y, not by a tie cell' \
		$(CHECK_DIR)/spares_used_wrong.txt
	grep -qx 'FAIL spare spare_g00_nand0 is listed as used, but its input A is on spare_g00_tie, driven by spare_g00_tie0/LO' \
		$(CHECK_DIR)/spares_used_wrong.txt
	grep -qx 'FAIL spare spare_g00_nand0 is listed as used, but its input B is on spare_g00_tie, driven by spare_g00_tie0/LO' \
		$(CHECK_DIR)/spares_used_wrong.txt
	$(R16_SPARE_CASE_CLOCK) --used-spares $(R16_SPARE_CASES)/used.txt --work $(abspath $(CHECK_DIR))/clock_spares_used_right
	$(R16_SPARE_CASE_CLOCK) --used-spares $(R16_SPARE_CASES)/used_wrong.txt \
		--work $(abspath $(CHECK_DIR))/clock_spares_used_wrong > $(CHECK_DIR)/clock_spares_used_wrong.txt; test $$? -eq 1
	grep 'spare input' $(CHECK_DIR)/clock_spares_used_wrong.txt
	test "$$(grep -c 'spare input' $(CHECK_DIR)/clock_spares_used_wrong.txt)" -eq 3
	grep -q 'spare input spare_g00_inv1/A is driven by spare_g00_inv0/Y (sky130_fd_sc_hd__inv_2), not by a tie cell' \
		$(CHECK_DIR)/clock_spares_used_wrong.txt
	grep -q 'spare input spare_g00_nand0/A is listed as used but is driven by spare_g00_tie0/LO (sky130_fd_sc_hd__conb_1), a tie cell' \
		$(CHECK_DIR)/clock_spares_used_wrong.txt
	grep -q 'spare input spare_g00_nand0/B is listed as used but is driven by spare_g00_tie0/LO (sky130_fd_sc_hd__conb_1), a tie cell' \
		$(CHECK_DIR)/clock_spares_used_wrong.txt
	grep -q '^CLOCK FAIL: 3 findings' $(CHECK_DIR)/clock_spares_used_wrong.txt
	@echo "SPARES USED SELF-TEST PASS: the unlisted inverter and the listed NAND gate on its tie are found"

# The same wrong choice on the trial's own layout: its list with the second inverter replaced by the
# first NAND gate of the same group.
check-spares-used-bad-trial: r16-metal-parasitics
	mkdir -p $(R16_TRIAL_CHECK_DIR)
	sed 's/^\(spare \([^ ]*\) spare_[^ ]*\)_inv1$$/spare \2 spare_\2_nand0/' $(R16_TRIAL_LIST) \
		> $(R16_TRIAL_CHECK_DIR)/metal_trial_wrong.txt
	! cmp -s $(R16_TRIAL_LIST) $(R16_TRIAL_CHECK_DIR)/metal_trial_wrong.txt
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(R16_TRIAL_FINAL)/cfr.def --netlist $(R16_TRIAL_NETLIST) \
		--chains $(R16_TRIAL_FINAL)/chains.json \
		--settings flow/config.mk $(R16_TRIAL_CONFIG) $(R16_TRIAL_LAYOUT)/gen/floorplan.mk --outline-from-release \
		--north-channel $(R16_NORTH_CHANNEL) \
		--cell-lef $(LAYOUT_CELL_LEF) --macro-lef $(R16_TRIAL_MACRO_LEFS) \
		--used-spares $(R16_TRIAL_CHECK_DIR)/metal_trial_wrong.txt > $(R16_TRIAL_CHECK_DIR)/check_floorplan_wrong.txt; \
		test $$? -eq 1
	grep 'FAIL.*spare' $(R16_TRIAL_CHECK_DIR)/check_floorplan_wrong.txt
	test "$$(grep -c 'FAIL.*spare' $(R16_TRIAL_CHECK_DIR)/check_floorplan_wrong.txt)" -eq 3
	$(CHECK_PYTHON) scripts/clock_report.py --sta $(CHECK_STA) --def $(R16_TRIAL_FINAL)/cfr.def \
		--spef '$(R16_TRIAL_PARASITICS)/cfr_{corner}.spef' --sdc '$(CHECK_SDC)' --modes func --corners ss_100C_1v60 \
		--used-spares $(R16_TRIAL_CHECK_DIR)/metal_trial_wrong.txt --work $(abspath $(R16_TRIAL_CHECK_DIR))/clock_wrong \
		> $(R16_TRIAL_CHECK_DIR)/clock_wrong.txt; test $$? -eq 1
	grep 'spare input' $(R16_TRIAL_CHECK_DIR)/clock_wrong.txt
	test "$$(grep -c 'spare input' $(R16_TRIAL_CHECK_DIR)/clock_wrong.txt)" -eq 3
	@echo "SPARES USED TRIAL SELF-TEST PASS: the wrong list fails on the trial's layout"

r16-metal-checks: r16-metal-report r16-metal-revision-ties check-spares-used check-spares-used-bad \
	check-spares-used-bad-trial
