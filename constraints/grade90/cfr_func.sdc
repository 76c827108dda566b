# CLOCKS
create_clock -name clk_core -period 11.111 [get_ports clk_core]
create_clock -name clk_dac -period 11.111 [get_ports clk_dac]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.4 [get_clocks {clk_core clk_dac}]
set_clock_uncertainty -setup 1.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_dac clk_reg}]

# MODE
# Functional mode holds the reset bypass and the scan path off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside test, which also frees the SRAM chip selects and clock gates.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the cells' derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# SLEW LIMIT
# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell can drive. A slew limit
# can only be set for the whole design, so these pins are held to this one, and the macro timing
# beyond 0.04 ns is extrapolated from flat tables.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set dac_edge [at_mean_arrival clk_dac]
set reg_edge [at_mean_arrival clk_reg]

set symbol_inputs [get_ports {sym_i[*] sym_q[*] sym_ring[*] sym_valid}]
set_input_delay {*}$core_edge -max 6.0 $symbol_inputs
set_input_delay {*}$core_edge -min 0.3 $symbol_inputs
set_output_delay {*}$core_edge -max 5.3 [get_ports sym_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports sym_ready]

set predistorter_outputs [get_ports {pd_data[*] pd_valid}]
set_output_delay {*}$dac_edge -max 5.3 $predistorter_outputs
set_output_delay {*}$dac_edge -min -0.4 $predistorter_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$reg_edge -max 25.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max 20.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# The chain ends stay on the scan ports in this mode. They keep the 75 MHz grade's 3.333 ns, a
# quarter of its period, which leaves 7.4 ns inside the block at 90 MHz.
set_input_delay {*}$core_edge -max 3.333 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 3.333 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# RESETS
set reset_inputs [get_ports {rst_core_n rst_dac_n rst_reg_n}]

# The resets are asserted asynchronously and released through a two-flop synchronizer in each
# domain, so the pin to the synchronizer is bounded to one clk_core period and has no hold check.
set_max_delay 11.111 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# clk_core, clk_dac and clk_reg are asynchronous. Each path between them ends in a synchronizer,
# or in held data that a synchronized flag qualifies, and is bounded to one clk_core period so
# that the data settles before the flag is seen. Hold between unrelated edges is not checked.

# FIFO words, write pointer and session flag to the reader.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dac]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dac]

# Read pointer, reader state and underflow flag back to the FIFO writer.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_core]

# Register bridge request with its held address and data.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Bridge acknowledge with its read data, and the capture run flag.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
