# MODES OF THE 75 MHZ GRADE
[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cfr_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/cfr_scan_capture.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains end on the scan ports in every mode, and the specification budgets them only for the
# tester. In functional mode they get the tester's share, a quarter of the clk_core period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
