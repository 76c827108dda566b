# SYNTHESIS
# gatesyn builds the netlist from a copy of the RTL taken when the stage starts, and the
# equivalence check reads that same copy.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
N_CPG ?= default

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/cfr.v
SYNTH_SDC := constraints/cfr_func.sdc
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SYNTH_COPY := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
SYNTH_LIBS := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(KIT_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
CPG_PARAMETER := $(if $(filter-out default,$(N_CPG)),-G N_CPG=$(N_CPG))

SYNTH_KEY := $(call content_key,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(N_CPG) $(shell $(GATESYN) --version))
SYNTH_STAMP := $(SYNTH_DIR)/key-$(SYNTH_KEY)

synth: $(SYNTH_STAMP)

$(SYNTH_NETLIST): $(SYNTH_STAMP) ;

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR)/rtl $(SYNTH_DIR)/stages $(SYNTH_DIR)/key-* $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(N_CPG) $(SYNTH_SDC) \
		$(SYNTH_COPY) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.txt
	touch $@

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below. Scan outputs are taken off both designs and the
# test inputs are held at 0, since the chains are stitched after placement.
EQ_DIR := build/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_CONFIG ?= tools/eqcheck.yaml
EQ_REF_OPTIONS ?=

define run_eqcheck
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_LIBS) $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(PYTHON) tools/strip_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/cfr.v --top cfr --port scan_out
	$(GATESYN) --run-record $(EQ_DIR)/ref.json ref --top cfr $(CPG_PARAMETER) \
		$(foreach lib,$(SYNTH_LIBS),--lib $(EQ_DIR)/in/$(notdir $(lib))) \
		--remove-port scan_out --all-boxes $(EQ_REF_OPTIONS) --findings $(EQ_DIR)/in/findings.txt \
		-o $(EQ_DIR)/in/ref.v $(SYNTH_COPY) > $(EQ_DIR)/ref.log 2>&1
	cp $(EQ_CONFIG) $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h 'Verdict' run.log; exit $$status
endef

EQ_KEY := $(call content_key,tools/eqcheck.yaml tools/strip_ports.py,$(SYNTH_KEY) $(shell $(EQCHECK) --version))
EQ_STAMP := $(EQ_DIR)/key-$(EQ_KEY)

ifeq ($(EQ_NETLIST),$(SYNTH_NETLIST))
equiv: $(EQ_STAMP)

$(EQ_STAMP): $(SYNTH_STAMP)
	$(run_eqcheck)
	touch $@
else
equiv: $(SYNTH_STAMP)
	$(run_eqcheck)
endif
