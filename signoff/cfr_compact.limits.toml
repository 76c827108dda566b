kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

[timing]
max_delay_ns = 13.333

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_dac"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# TEST CLOCK ON ALL THREE PINS
[[timing.clock]]
name = "clk_reg"
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_dac"
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# FUNCTIONAL PORT BUDGETS
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.3, 6.0]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "pd_*"
modes = ["func"]
output_ns = [-0.4, 5.3]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 20.0]

# TESTER BUDGETS
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_throughput_pct"
min = 99.9

[[goal]]
figure = "bench_max_latency_cycles"
max = 80

# SLOT OF THE DERIVATIVE
# At most 2,300 x 2,000 um, 21% below release 1.0's 5,826,524 um2, with release 1.0's 730.60 um
# keep-out and 20 um guard.
[[goal]]
figure = "die_width_um"
max = 2300

[[goal]]
figure = "die_height_um"
max = 2000

[[goal]]
figure = "die_area_um2"
max = 4600000
