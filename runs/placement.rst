L2: first placement of the full block
=====================================

The RTL at N_CPG = 4 was synthesized and placed on the generated floorplan with ``make
place-ci``: floorplan, scan swap of 4,569 flops, global placement, stitching into eight chains of
571 to 572 flops with two lockup latches, repair, detailed placement, the constraint checks and
the floorplan check. The run took 22 to 30 s at 8 threads.

Placed timing met with margin, so no RTL change followed::

    setup clk_core               WNS    0.943  TNS      0.000  failing 0
    setup clk_dac                WNS    4.889  TNS      0.000  failing 0

The longest clk_core paths were the pulse-table read register into the CPG product (23 levels,
+0.943 ns), two CORDIC iterations per stage (38 levels, +1.107 ns) and the shaper multiplier
(27 levels, +1.130 ns). Every crossing bound of 13.333 ns held with more than 5.8 ns to spare.

Global routing of the placement gave 142 tracks over capacity on 128 edges, all with free
tracks, the tightest at the mouth between pulse table 1, the keep-out guard and the delay line.

The CI stop conditions were each seen to fail once on a bad input: an SDC name that matches
nothing, the reg_rdata and reg_ack output delays removed (33 unconstrained endpoints), a capture
buffer placed MY, the lockup latches left off the supply nets, and the floorplan check on
tests/cases/floorplan_bad (28 faults).

Not run here: any timing after the clock tree, and the test modes.
