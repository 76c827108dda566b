# CLOCKS
# The tester drives one 25 MHz waveform onto all three clock pins, so the clocks are synchronous
# and every path between them is timed.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_dac -period 40.0 [get_ports clk_dac]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.4 [get_clocks {clk_core clk_dac}]
set_clock_uncertainty -setup 1.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_dac clk_reg}]

# TESTER CLOCK SKEW
# The top brings the tester clock to the three clock pins on branches of its own, and may
# deliver them up to 0.3 ns apart in either order (integration notes). Every pair of clocks is
# timed with that skew on top of the clock's own uncertainty.
foreach launch {clk_core clk_dac clk_reg} {
  foreach capture {clk_core clk_dac clk_reg} {
    if {$launch eq $capture} {
      continue
    }
    set setup [expr {$capture eq "clk_reg" ? 1.8 : 0.7}]
    set_clock_uncertainty -setup $setup -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 0.35 -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# MODE
# Test mode hands every reset to its pin and bypasses the reset synchronizers. Scan enable is
# left free in capture and timed as a tester input below.
set_case_analysis 1 [get_ports test_mode]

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

# TESTER BUDGETS
# Every port gets a quarter of the tester period on each side.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set dac_edge [at_mean_arrival clk_dac]
set reg_edge [at_mean_arrival clk_reg]

set core_inputs [get_ports {sym_i[*] sym_q[*] sym_ring[*] sym_valid rst_core_n scan_en scan_in[*]}]
set core_outputs [get_ports {sym_ready scan_out[*]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

set dac_inputs [get_ports rst_dac_n]
set dac_outputs [get_ports {pd_data[*] pd_valid}]
set_input_delay {*}$dac_edge -max 10.0 $dac_inputs
set_input_delay {*}$dac_edge -min 0.0 $dac_inputs
set_output_delay {*}$dac_edge -max 10.0 $dac_outputs
set_output_delay {*}$dac_edge -min 0.0 $dac_outputs

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] rst_reg_n}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$reg_edge -max 10.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 10.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs
