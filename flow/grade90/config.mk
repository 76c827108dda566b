# The 90 MHz grade runs release 1.0's flow, hooks and floorplan with the settings below, which
# follow from the shorter period.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/config.mk

# PLACEMENT
# The grade has about 1% more synthesized cell area than release 1.0 in the same core, so the density stays
# at 0.50, which keeps the CPGs, cancellation and FIFO south of the pulse tables (run L18); the
# arithmetic paths at 90 MHz are logic-bound with under 0.11 ns of wire (baseline on E1), so a
# denser placement would buy little time for more congestion in the middle band.
export PLACE_DENSITY = 0.50

# CLOCK TREE
# The skew bound stays at half of the 0.6 ns per-domain limit. On the baseline's failing paths
# the capture clock came 0.17 to 0.40 ns before the launch clock, most of it the derate on the
# unshared branches, so a tighter bound would lengthen the tree, and its derate, for little gain.
# Insertion was 2.66 ns on L21 against the 3.5 ns budget (3.0 ns on clk_dac), which leaves room.
export CTS_ARGS = -buf_list {$(CLOCK_INVERTERS)} -max_skew 0.3 -apply_ndr half

# TIMING REPAIR
# Repair aims 0.1 ns past zero setup slack, about 1% of the period, since sign-off's extraction
# has read up to 50 ps less slack than the flow's estimate on routed paths. The hold margin stays
# at 0.1 ns, which left 0.08 ns at the fast corner in release 1.0's sign-off.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
# The SDC holds test_mode at 0, and the flow's timer then gives no slew to the nets behind that
# constant, so design repair leaves them as placed, while sign-off judges their slew in every mode.
# On G3a the test_mode inverter drove the reset muxes of clk_core and clk_reg over 340 um at 1.10 ns
# (limit 0.75 ns at ss), so the grade lifts the case around the release's last design repair.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grade90/post_global_route.tcl
