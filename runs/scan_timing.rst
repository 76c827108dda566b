L13 to L15: sign-off timing in the test modes
=============================================

Sign-off's slack, electrical and clocks groups on L13 passed func and failed the test modes:

- hold on the clk_dac to clk_core crossings, which the test modes time (u_out_fifo.read_gray[4]
  into u_sync_read_pointer.first_stage[4], -1.35 ns at ss, 47 endpoints);
- removal at rst_reg_n into u_reset_reg (-0.63 ns);
- output hold at scan_out[7] (-0.23 ns), where the chain ended on a clk_dac flop;
- one scan_in port with no buffer.

Fixes: a hold repair under the scan_capture constraints after the tree (flow/scan_hold.tcl, 107
buffers), chains meant to end in clk_core, and a kept buffer on every scan port. The chain
builder orders the domains first and cuts the chains afterwards, so a cut can still fall inside
the clk_reg segment: on L15 chain 3 ends on a clk_reg flop. Sign-off's hold check passes there,
and the plan lists it as a weakness.

L14 then missed func setup by 3.25 ns through scan_lockup_0_0. With the domains ordered clk_dac,
clk_reg, clk_core, chain 0 hopped from clk_dac to clk_reg, a pair that the func constraints leave
unbounded, and scan data pins are timed in func. The stitcher now follows each smaller domain
with a share of clk_core (L15). Slew at six pins (up to 0.85 ns against 0.75 ns) went with a
slew margin of 30% and the last slew repair moved after antenna repair.

.. list-table::
   :header-rows: 1

   * - figure (L15)
     - value
   * - clk_core WNS placed / after tree / routed
     - +0.516 / +1.094 / +0.902 ns
   * - sign-off slack, three modes, three corners
     - setup +1.077 ns, hold +0.088 ns
   * - clock latency at ss (skew)
     - clk_core 2.47 to 3.02 (0.55), clk_reg 1.14 to 1.40 (0.26), clk_dac 0.68 to 0.81 (0.13) ns
   * - hold buffers
     - 214 cells, 1,510 um2, 0.41% of standard-cell area
   * - scan
     - 8 chains of 582 to 583 flops, 3 lockup latches
   * - global route overflow, DRC
     - 174 tracks, 0

The sign-off groups slack, electrical, clocks, placement, macros, grid, routing, antenna, drc
and lvs passed on L15. Power, IR, corners, parasitics and the function checks were not run in
that pass; the whole sign-off run is recorded in signoff.rst.
