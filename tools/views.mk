# HAND-OFF VIEWS
# laypnr writes the abstract, the parasitics and the timing views from the routed database, which
# it only reads. The views are staged in build/views_work/ and moved to build/views/ once all of
# them are written, beside a stamp named after a hash of every input. A failed build leaves no
# views behind, so whatever stands in build/views/ matches its stamp.

VIEWS_MK := $(lastword $(MAKEFILE_LIST))
LAYPNR ?= /usr/local/bin/laypnr
VIEWS_PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_THREADS ?= 4
VIEWS_ROUTED ?= build/layout/results/sky130hd/cfr/base
VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_STAGE := $(VIEWS_WORK)/stage
VIEWS_LOGS := $(VIEWS_WORK)/logs
VIEWS_MODES := func scan_shift scan_capture

# LIBRARIES
# The SRAMs are read through the layout's run-time Liberty copies, as in the flow.
VIEWS_CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_MACRO_LIBS ?= build/layout/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	build/layout/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# CORNERS
# Each corner is extracted with the RC rules that sign-off pairs with it.
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min
VIEWS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$(1)).calibre

VIEWS_INPUTS := $(addprefix $(VIEWS_ROUTED)/6_final.,odb def v gds) \
	$(VIEWS_MODES:%=constraints/cfr_%.sdc) \
	flow/views.tcl flow/views_corner.tcl flow/gds_pin_metal.py scripts/pin_order.py $(VIEWS_MK) \
	$(VIEWS_CORNERS:%=$(VIEWS_CELL_LIB_DIR)/sky130_fd_sc_hd__%.lib) $(VIEWS_MACRO_LIBS) \
	$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_RC_RULES,$(corner)))

.PHONY: views views-self-test

# The key is worked out only when the views are asked for, since hashing the routed database
# takes a few seconds.
views:
	+key=$$({ cat $(VIEWS_INPUTS); $(LAYPNR) --version; } | sha256sum | cut -c1-16) && \
		$(MAKE) --no-print-directory -f $(VIEWS_MK) $(VIEWS_DIR)/key-$$key

# $(call views_timing,corner)
define views_timing
	VIEWS_CORNER=$(1) VIEWS_DB=$(VIEWS_ROUTED)/6_final.odb \
		VIEWS_LIBS="$(VIEWS_CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(VIEWS_MACRO_LIBS)" \
		VIEWS_RC_RULES=$(call VIEWS_RC_RULES,$(1)) VIEWS_SDC=$(VIEWS_WORK)/cfr_func_views.sdc \
		VIEWS_SPEF=$(VIEWS_STAGE)/cfr_$(1).spef VIEWS_LIB=$(VIEWS_STAGE)/cfr_$(1).lib \
		$(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) flow/views_corner.tcl \
		> $(VIEWS_LOGS)/timing_$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/timing_$(1).log; exit 1; }

endef

$(VIEWS_DIR)/key-%:
	rm -rf $(VIEWS_DIR) $(VIEWS_STAGE) $(VIEWS_LOGS)
	mkdir -p $(VIEWS_STAGE) $(VIEWS_LOGS)

	$(KLAYOUT_PYTHON) flow/gds_pin_metal.py $(VIEWS_ROUTED)/6_final.gds $(VIEWS_STAGE)/cfr.gds > $(VIEWS_LOGS)/gds_pins.log
	cp $(VIEWS_ROUTED)/6_final.v $(VIEWS_STAGE)/cfr.v
	cp $(VIEWS_MODES:%=constraints/cfr_%.sdc) $(VIEWS_STAGE)/

	VIEWS_DB=$(VIEWS_ROUTED)/6_final.odb VIEWS_WORK=$(VIEWS_WORK) VIEWS_LEF=$(VIEWS_STAGE)/cfr.lef \
		$(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) flow/views.tcl \
		> $(VIEWS_LOGS)/abstract.log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/abstract.log; exit 1; }
	grep '^views:' $(VIEWS_LOGS)/abstract.log

# The timing views are written without the input drivers, which would otherwise be counted into
# every arc of the model.
	grep -v '^set_driving_cell' constraints/cfr_func.sdc > $(VIEWS_WORK)/cfr_func_views.sdc
	$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,$(corner)))
	! grep -H '^\[ERROR' $(VIEWS_LOGS)/*.log
	grep -H '^\[WARNING\|^worst slack\|^tns' $(VIEWS_LOGS)/timing_*.log

	$(VIEWS_PYTHON) scripts/pin_order.py --def $(VIEWS_ROUTED)/6_final.def --out $(VIEWS_STAGE)/east_pins.txt \
		--rst $(VIEWS_WORK)/east_pins.rst
	sha256sum $(VIEWS_INPUTS) > $(VIEWS_STAGE)/sources.sha256

	mv $(VIEWS_STAGE) $(VIEWS_DIR)
	touch $@
	ls -l $(VIEWS_DIR)

# The pin order check must refuse a pd_ pin moved off the east edge and a layout without east pins.
views-self-test: $(VIEWS_ROUTED)/6_final.def
	$(VIEWS_PYTHON) scripts/pin_order.py --def $< --self-test
