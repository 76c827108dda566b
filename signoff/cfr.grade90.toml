# MODES OF THE 90 MHZ GRADE
# Only the functional constraints change with the period. The tester runs both scan modes at
# 25 MHz as in the 75 MHz grade.
[[mode]]
name = "func"
sdc = ["constraints/grade90/cfr_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cfr_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/cfr_scan_capture.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The scan ports keep the 75 MHz grade's 3.333 ns in functional mode, which leaves 7.4 ns inside
# the block at 11.111 ns. A quarter of the faster period (2.778 ns) would lie under this budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
