`verilator_config

// Kit models are read as they are
lint_off -file "*/primitives.v"
lint_off -file "*/sky130_fd_sc_hd.v"
lint_off -file "*/sky130_sram_*.v"

// The scan inputs are connected when the chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/cfr.sv" -match "*'scan_in'*"

// Port 0 of the capture buffers only writes
lint_off -rule PINCONNECTEMPTY -file "*rtl/cfr_capture.sv" -match "*'rdata0'*"
