Whole sign-off on L17
=====================

The sign-off command ran whole on the routed layout of run L17 (N_CPG = 5, RTL frozen at
``42f130f``), at 8 threads, in 26 minutes, with every mode (func, scan_shift, scan_capture) at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The verdict was::

    SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpt of the report::

    PASS  structure    7 of 7 items passed
    PASS  crossings    14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       33 of 33 items passed
    PASS  electrical   28 of 28 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - L15 (first whole run)
     - L17
   * - setup slack, worst of 3 modes x 3 corners
     - +1.077 ns
     - +1.442 ns
   * - hold slack, worst
     - +0.088 ns
     - +0.064 ns
   * - clock skew / latency (sign-off's figures)
     - n/a
     - 0.218 / 2.779 ns
   * - clock-pin slew at tt
     - n/a
     - 116 ps (limit 150)
   * - power at the workload
     - 93.2 mW
     - 92.8 mW (66.0 mW in the SRAMs)
   * - static IR drop, worst rail
     - 0.04%
     - 0.04% (0.79 mV)
   * - DRC and router violations
     - 0
     - 0
   * - placed cells, cell area
     - 35,713, 367,716 um2
     - 35,878, 375,247 um2

The first whole run, on L15, failed nothing but its own bookkeeping and two real items: the
three scan lockup latches were not yet allowed in the structure check, and ``scan_out[3]`` was
driven from a ``clk_reg`` flop while timed against ``clk_core`` (a crossing with no entry). The
latches were listed as intended, and the chain builder was changed so that every chain ends in
``clk_core`` (L16). L17 also dropped the clock-reach blockages (design review A1.1).

Notes the command printed and what they leave out:

- Paths through the SRAMs, their power and the IR drop are estimates, because the macros have a
  typical timing view only and their power is the 5 mW per macro that the limits give.
- The IR drop is static, fed over the met5 block pins, as the top's grid feeds them. The top's
  own drop comes on top of it.
- The DRC deck treats the SRAMs as black boxes and does not check density.
- Activity for power comes from the workload run without cell delays, so glitch power is left
  out.

The figures are recorded in ``runs/signoff.csv`` by the same run.

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit ``c41f28e`` (the views fix), with an empty build
folder, rebuilt synthesis, layout and views and gave the same verdict, with every recorded
figure within the record check's 2% (17 of 17 items), and the own checks passed::

    SIGNOFF PASS cfr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    XCHECK PASS pd_valid cycles 1522, acknowledges 62
    SCAN PASS
    CLOCK PASS
    HOLD PASS

The lock check is not applicable there, since the clone has no locked copy beside it; in the
working checkout it passed. CI on a clean clone of the same commit took 9 minutes.
