ECO run E2: release 1.3 on the E1 database
==========================================

Release 1.3 keeps the pulse-table and capture writes through a core reset (*cfr plan*, Release
1.3: port-0 writes kept through a core reset). E2 is the ECO on the routed database of release
1.1 (run E1), built by ``make eco2-layout`` from the patches of commit ``eb085ff`` with the flow
of commit ``47c21f8``, at 8 threads, in under 3 minutes. The figures below are from its ECO
report (``build/eco2/layout/eco_report.txt``), the own checks of ``make own-checks-eco2`` and
the whole sign-off run of ``signoff/cfr_eco2.toml`` that recorded ``runs/signoff.csv``.

What changed
------------

``eco2/registers.txt`` lists what the patch changes: the late reset flag, the 42 flops of the
table write stage, the four capture selects, which change type (``dfrtp`` to a flop without
reset), the port-0 read flags of the three table wrappers, and the port-0 pins of the seven
capture and table macros (133 pins). The ECO report counts 57 listed registers and macros, and
their cones hold 144 cells in the ECO netlist, so the ECO may add at most 288. Resynthesis also restructured the cones of 3,735 other registers without
changing their function, and these keep E1's gates, which both equivalence checks then prove.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - cause
   * - new registers (scan flops under their RTL names)
     - 43
     - the late reset flag and the table write stage
   * - registers of the new type
     - 4
     - the capture selects without reset, replacing E1's four
   * - copied gates (``eco2_*``)
     - 92
     - the cones of the listed registers and pins, less 30 gates of E1 with the same function
   * - inverter at a reused buffer tree
     - 1
     - a new net drives the top repeater of an old tree that served only replaced pins
   * - repair buffers (``eco2_*``)
     - 121
     - slew and capacitance of the new nets, mostly the table data to three macros
   * - hold buffers (``eco2_hold*``)
     - 7
     - new scan paths and the stage's data paths
   * - antenna load buffer, antenna diode
     - 1, 1
     - rerouted nets
   * - removed
     - 101
     - 97 gates of the replaced cones that the new cones leave dead, and the four old selects
   * - start cells moved or resized
     - 0
     -

Reusing the 81 old buffer trees that drove only replaced pins kept the ECO within its bound: a
first version that built every tree again added 822 cells and removed 466. The flow destroyed
and routed again the wires of 490 nets. Detailed routing ended with 0 violations and no antenna
fault after one round. The global routes held in memory overflowed by 304 to 322 tracks before
the incremental routes were added, against 85 in E1's run, and the congestion report lists 167
edges (E1: 46). Routing, DRC and LVS pass in sign-off.

The new flops stand in front of flops on their own clock leaf where one is near, and no leaf
takes more new sinks than the flow's cap. The chains now hold 582 to 612 flops, 4.9% apart
against the 5% limit, with one clock domain per segment: 23 new flops went to chain 1, 16 to
chain 2 and 4 to chain 3. The 43 flops of the stage are clocked in the RTL by the pool's gate,
and sit on leaves of the control gate, both always enabled. Sign-off's equivalence and RTL
comparison pass with that, since both gates have the same function.

Timing before and after
-----------------------

Each layout on its own extraction, every mode, worst of the corners, in ns (ECO report).

.. list-table::
   :header-rows: 1

   * - mode
     - setup at ss, E1
     - setup at ss, E2
     - hold at ff, E1
     - hold at ff, E2
   * - func
     - +1.701
     - +1.679
     - +0.080
     - +0.080
   * - scan_shift
     - +16.138
     - +16.138
     - +0.080
     - +0.080
   * - scan_capture
     - +16.138
     - +16.138
     - +0.080
     - +0.080

Paths into the new and changed registers have +5.337 ns of setup at ss and +0.277 ns of hold
at ff in ``func``. The worst setup path stays E1's, in the CPG pool sum.

Late reset flag ordering
------------------------

``make reset-order`` on E2 (``build/checks_eco2/reset_order/reset_order.txt``), ``func``, each
corner on its own extraction, in ns. The margin is the earliest change at a gated stage flop's D
pin less its latest clock arrival and its hold, less the flag's latest D arrival, earliest clock
arrival and setup, with the mode's derates on both sides and no credit for shared cells.

.. list-table::
   :header-rows: 1

   * - corner
     - flag D
     - earliest gated D
     - margin
     - flag to macro port-0 pins, worst setup slack
   * - ss_100C_1v60
     - 3.861
     - 5.552
     - +1.261
     - +5.086
   * - tt_025C_1v80
     - 2.001
     - 2.860
     - +0.660
     - +8.823
   * - ff_n40C_1v95
     - 1.313
     - 1.857
     - +0.444
     - +10.319

The earliest disturbance at every corner is ``u_capture.write_select[2]`` through the clear of
``u_capture.pointer[10]``. All 87 gated flops and all 37 port-0 pins behind the flag were timed.
The self-test, which adds 15 ns to the flag's D net, fails the margin as it must (margin
-13.880 ns at ss).

Sign-off
--------

The whole run of ``signoff/cfr_eco2.toml`` with ``--record`` (4 threads, beside the run of
``signoff/cfr_90.toml``) ended::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 101 changes
            note: clock_tree: frozen.except allows 51 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfr_eco2: 31 passed; not applicable: levels, faults, record

Goals: ``cells_moved`` 0 (at most 0), ``cells_added`` 269 (at most 288), ``cells_removed`` 101 (at
most 101, each named under ``except``). Sign-off counts one cell fewer added than the ECO report,
which counts the antenna diode too, and 1,121 nets rerouted, where the flow destroyed the wires of
490, since the router also moves the wires of neighbouring nets. Other figures: setup +1.680 ns at
ss and hold +0.079 ns at ff over all modes, power 92.97 mW at the workload (66.0 mW in the SRAMs),
static drop 0.044%, 28,808 synthesized cells, 37,077 placed, cell area 384,387 um2 (E1:
381,900), clock-pin slew 139.0 ps at tt (limit 150), coverage 100% of lines and 98.9% of branches,
mutants 29 of 30 and 20 of 20. The uncovered branches are the flag's test-mode branch and two of
release 1.1, and the surviving mutant is release 1.0's ``cfr_out_fifo.sv:220``, which needs a
``clk_dac`` reset shorter than the minimum. The gate-level group ran release 1.3's sweep on both
netlists from all three random starts and all ones.

Own checks on E2
----------------

``make own-checks-eco2``: XCHECK PASS (release 1.3's four-state check, port 0 of every macro
checked in 3,401 cycles with 1,108 capture writes), SCAN PASS (all eight chains shifted through
the routed netlist, 582 to 612 flops, 2 lockup latches), CLOCK PASS (``clk_core`` 4,395 sinks,
skew 0.309 ns and insertion 2.974 ns at ss; ``clk_dac`` 0.020 / 1.355 ns; ``clk_reg`` 0.132 /
1.586 ns), HOLD PASS (222 buffers, 1,654.1 um2, 0.430% of the standard-cell area, against the 8%
budget), SRAM SLEW PASS (worst 0.165 ns at ss), RESET ORDER PASS and its self-test, and the
floorplan check with 0 faults. ``make views-eco2`` passes its view check and finds no difference
between E2's abstract and release 1.0's (162 pins).

Release 1.3's sweep on release 1.1
----------------------------------

``make check-reset-sweep-release11`` runs release 1.3's bench, with release 1.1's RTL, in the
``reset_core`` run alone, and passes only if that run fails in the sweep and nowhere else. On
release 1.1's RTL at 13.333 ns it failed with::

    ERROR [reset_core]: reset sweep, capture run with no stop, fall 0.75 into a cycle: capture entry 548 holds (1222, -10953), expected sample 2800 (-757, 1086) of the run from sample 204, whose last write before the fall is sample 2800
    ERROR [reset_core]: reset sweep, stop, fall 0.25 into cycle S-1: capture entry 1827 holds (2047, -4236), expected sample 3881 (4690, 5834) of the run from sample 6, whose last write before the fall is sample 3881
    ERROR [reset_core]: reset sweep, stop, fall 0.75 into cycle S-1: capture entry 1826 holds (2047, -4236), expected sample 3881 ...
    ERROR [reset_core]: reset sweep, stop, fall 0.25 into cycle S: capture entry 1827 holds (4415, -6871), expected sample 3882 (-1824, 4539) ...
    ERROR [reset_core]: reset sweep, stop, fall 0.75 into cycle S: capture entry 1827 holds (4415, -6871), expected sample 3882 ...
    ERROR [reset_core]: reset sweep, stop, fall 0.25 into cycle S+1: capture entry 1829 holds (6326, -8126), expected sample 3883 (-7762, 2547) ...
    ERROR [reset_core]: reset sweep, stop, fall 0.25 into cycle S+1: 1 of 2048 capture entries differ from the run from sample 6 to 3883, first entry 1829 holds (6326, -8126)
    ERROR [reset_core]: reset sweep, stop, fall 0.75 into cycle S+1: capture entry 1829 holds (6326, -8126) ...
    BENCH FAIL (8 errors)

The same bench failed on E1's synthesized and routed netlists from all four starts of the
gate-level group, with eight errors each, and on release 1.1's RTL from all 16 random starts 3
to 18 at both 13.333 and 11.111 ns. The placements at ``S + 2`` and the four placements in a
table write pass on release 1.1: nothing is pending at ``S + 2``, and the table fault of review
E4 is a race at the edge, which zero-delay simulation cannot show. On release 1.3's RTL the
extended ``reset_core`` passes from all 16 random starts at both periods, as does the locked
``reset_core`` alone, while release 1.1's RTL fails the locked run from starts 6 and 15 at
13.333 ns and from starts 3 and 17 at 11.111 ns.

The sweep adds 13 core resets and about 1.27 ms of simulated time to ``reset_core``, which ends at
2.34 ms at 13.333 ns and 2.21 ms at 11.111 ns, against the bench's 8 ms watchdog. A planted fault
that clears the table write address with the reset was caught by the sweep's stream comparison
(a stray row 0 write and a lost row 224 write).

Not checked: the disturbed take at the edge is imitated in the unit benches by how they drive
the inputs, since zero-delay simulation cannot produce it. The ordering check covers the race on
the layout. The sweep sees a table write that the reset drops only through its effect on the
stream, since the table cannot be read from the ports. No bench exercises test mode, so the
flag's test-mode branch (``cfr.sv``) is the one new branch that coverage leaves unreached.
