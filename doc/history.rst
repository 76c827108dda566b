===================
cfr release history
===================

Every release of ``cfr`` up to release 1.5.1 is kept here in full, newest first, with its targets against
the results it reached, the commit and run behind each figure, and its status and open items as
recorded at its release. The README describes the current release and how to build and test all
of them.

Release 1.5.1: reset tests and a bounded sign-off
=================================================

Release 1.5.1 is releases 1.4 and 1.5 with more reset tests and a memory-bounded ``make
signoff``; their layouts, netlists and ``REVISION`` are unchanged (*cfr plan*, Release 1.5.1).
Its targets and results are release 1.4's (R5, R6) and release 1.5's (C11) below.

Release 1.5.1 is commit ``9866aa9``. On a fresh clone of it with an empty build folder, ``make
signoff`` rebuilt all eight layouts (L21, E1, E2, G3, R5, R6, M1 and C11) byte for byte as in
release 1.5's build, apart from the dates written into GDS and SPEF files, and gave SIGNOFF PASS
for ``cfr``, ``cfr_eco1``, ``cfr_eco2``, ``cfr_90``, ``cfr_r14``, ``cfr_r14_90``,
``cfr_r14_metal`` and ``cfr_compact``, with every own check passing and release 1.3's sweep
failing on release 1.1's RTL as it must, in 155 minutes against the 179 estimated beforehand. At
most two whole sign-off runs ran side by side, and available memory never fell below 10.9 of
47.2 GiB (runs/release.rst). The new reset runs pass on the RTL and both netlists of R5, R6, M1
and C11, and branch coverage is 263 of 264 (runs/r151.rst).

Open for release 1.5.1, as at release 1.6:

- R5 and R6 leave 32 and 39 tracks over in global routing, in the register channel under the
  north pins; detailed routing ends with 0 violations (review B5). Release 1.6 sizes that channel
  from its nets.
- The spares for the west-edge port-0 pins lie 193 to 197 um from their farthest pin, within the
  200 um reach by a few microns.

Release 1.5: the compact derivative
===================================

Release 1.5 is ``cfr_compact``, a derivative of release 1.4's 75 MHz block for a slot of at most
2,300 by 2,000 um beside a smaller transmit synthesizer (*cfr plan*, Release 1.5: the compact
derivative). Function, latency, pins and their edges, the eight macros and the spare pool are
release 1.4's. It has a floorplan of its own, designed from the data flow and the macros' pin
sides, with release 1.0's keep-out, and ``REVISION`` reads ``BASE`` 0x15. The picture is run C11.

.. image:: layout_compact.png
   :width: 640

Targets and results, release 1.5
--------------------------------

The figures come from layout run C11 (runs/compact.rst), made by the flow of commit ``d7889c6``,
its whole sign-off run with ``--record`` and the own checks on it (``make own-checks-compact``).

.. list-table::
   :header-rows: 1

   * - target
     - required
     - ``cfr_compact`` (C11)
     - from
   * - die width, height, area
     - <= 2,300 um, <= 2,000 um, <= 4,600,000 um2
     - 2,300.00 um, 1,999.20 um, 4,598,160 um2
     - sign-off goals
   * - keep-out: release 1.0's 730.595 um square and 20 um guard, from one parameter
     - free of cells, routing and straps; abstract leaves it free
     - free; a quarter-width keep-out fails the floorplan check
     - floorplan check, abstract step
   * - east pins: release 1.0's order and heights
     - equal to doc/east_pins.txt
     - equal; a reversed ``pd_data`` fails the floorplan check
     - sign-off rebuilt, floorplan check
   * - global-route overflow before detailed routing
     - 0
     - 0 (one round of padding at two edges)
     - global route (FLW-0121)
   * - clk_core period
     - 13.333 ns
     - 13.333 ns
     - sign-off goals
   * - setup slack, 3 modes, ss/tt/ff, 5% OCV
     - >= 0
     - +1.220 ns (func, ss)
     - sign-off
   * - hold slack, 3 modes, ss/tt/ff
     - >= 0
     - +0.099 ns (func, ff)
     - sign-off
   * - hold buffers, all modes, by mode, corner and cause
     - < 8% of cell area
     - 428, 0.89%
     - hold report
   * - clk_core skew / insertion at ss (reach 2.77 mm, budget 3.14 ns)
     - <= 0.6 / 3.5 ns
     - 0.302 / 3.262 ns
     - clock report
   * - clk_dac, clk_reg skew / insertion at ss
     - <= 0.6 / 3.0, 0.6 / 3.5 ns
     - 0.009 / 1.106, 0.111 / 1.287 ns
     - clock report
   * - clock-pin slew
     - <= 150 ps
     - 116.6 ps at tt
     - sign-off
   * - SRAM input slew, every corner
     - <= 0.25 ns (the plan's)
     - 0.178 ns at ss
     - SRAM slew report
   * - late reset flag ordering margin, ss / tt / ff
     - >= 0 (the plan's)
     - +3.189 / +1.698 / +1.074 ns
     - ordering check
   * - ``REVISION`` in RTL and netlists; bits on their own tie cells
     - 0x004B_1500; 24 of 24
     - passes; 24 of 24
     - sign-off bench and gatesim, revision tie check
   * - spare cells: groups, area; farthest register / port-0 pin from a type
     - <= 2%; <= 200 um
     - 37 groups, 592 cells, 1.25%; 178.7 / 196.6 um
     - spare report
   * - metal trial on C11 (``METAL`` bit 0)
     - no cell changed, rerouted net clean
     - 0 cells changed, 0 violations, ``REVISION`` 0x004B_1501
     - ``make compact-metal-check``
   * - power at the bench workload; static IR drop
     - reported; <= 3%
     - 92.4 mW; 0.044%
     - sign-off (SRAMs estimated)
   * - throughput, latency
     - >= 99.9%, <= 80 cycles
     - 100%, 69 cycles
     - sign-off bench
   * - utilization of the placeable core / whole core, synthesized
     - derived, reported
     - 62.6% / 55.0%
     - floorplan generator and check
   * - scan chains
     - 8, within 5%
     - 8 of 589 to 590, 2 lockup latches
     - scan shift, floorplan check
   * - DRC, LVS, antennas
     - clean
     - clean (0 DRC, 0 opens, 0 shorts, 0 antenna nets)
     - sign-off
   * - equivalence, four-state check
     - proved; no unknown after reset
     - proved; passes with its planted fault
     - sign-off, ``make compact-equiv``, ``make xcheck-compact``
   * - hand-off port slacks from the views alone, 3 modes at 3 corners
     - within 5 ps of sign-off
     - 4,633 of 4,633
     - view check
   * - coverage, lines / branches; mutants
     - >= 90%; >= 26 of 30
     - 100% / 98.9%; 29 of 30 (control 20 of 20)
     - sign-off

Release 1.5 status
------------------

Release 1.5 is commit ``cf717be``. On a fresh clone of it with an empty build folder, ``make
signoff`` rebuilt all eight layouts (L21, E1, E2, G3, R5, R6, the trial M1 and the derivative's
C11) with their view sets and gave SIGNOFF PASS for ``cfr_compact``, ``cfr``, ``cfr_90``,
``cfr_eco1``, ``cfr_eco2``, ``cfr_r14``, ``cfr_r14_90`` and ``cfr_r14_metal``, with every own
check passing on every layout and release 1.3's sweep failing on release 1.1's RTL as it must,
in 155 minutes (runs/release.rst). ``signoff run --release`` passed for ``cfr_compact`` on the
same build. C11 there equals the working checkout's, so the figures in the table are that run's.
Later commits change documents only.

Open for release 1.5, as at its release:

- Its overflow is 0 only after the hook before detailed routing routes every net again and pads
  the cells beside the two edges still over on C11. The flow's own global route left 2 tracks
  after the scan-mode hold repair, and many of the floorplan trials ended 1 to 5 tracks over
  (runs/compact.rst); the margin is small, and a changed netlist may need another round.
- The spares for the west-edge port-0 pins of capture buffer 0 and table 0 stand in the rings
  kept for routing, put back there after legalization; the farthest type is 196.6 um away,
  3.4 um inside the reach.
- clk_core's insertion at ss is 3.262 ns, above the plan's 3.14 ns budget and 0.238 ns under the
  3.5 ns limit, which the longer reach (2.77 mm) costs; scan-mode hold gains from it.
- The ``pd_`` outputs needed an extra hold repair in the flow, because sign-off's mean-arrival
  reference on its extraction differs from the flow's estimate by up to 0.16 ns at ff.

Release 1.4: revision register and spare cells
==============================================

.. image:: layout_r14.png
   :width: 640

Targets and results, release 1.4
--------------------------------

Release 1.4 folds ECO 1 and ECO 2 into one implementation of each grade in release 1.0's
footprint, with the ``REVISION`` register and spare cells (*cfr plan*, Release 1.4: revision
register and spare cells).

The figures come from layout runs R5 (75 MHz) and R6 (90 MHz) and the metal trial M1 on R5, made
by the flow of commit ``3594b96`` from release 1.4's sources (runs/r14.rst), their whole sign-off
runs with ``--record`` and the own checks on them (``make own-checks-r14``, ``make
own-checks-r14-90``, ``make own-checks-r14-metal``).

.. list-table::
   :header-rows: 1

   * - target
     - required
     - 75 MHz (R5)
     - 90 MHz (R6)
     - from
   * - clk_core and clk_dac period
     - 13.333 / 11.111 ns
     - 13.333 ns
     - 11.111 ns
     - sign-off goals
   * - setup slack, 3 modes, ss/tt/ff, 5% OCV
     - >= 0
     - +1.531 ns
     - +0.558 ns
     - sign-off
   * - hold slack, 3 modes, ss/tt/ff, 0.3 ns tester-clock skew in the scan modes
     - >= 0
     - +0.085 ns
     - +0.088 ns
     - sign-off
   * - hold buffers, all modes, by mode, corner and cause
     - < 8% of cell area
     - 219, 0.45%
     - 412, 0.75%
     - hold report
   * - clk_core skew / insertion at ss
     - <= 0.6 / 3.5 ns
     - 0.391 / 2.876 ns
     - 0.374 / 3.249 ns
     - clock report
   * - clk_dac, clk_reg skew / insertion at ss
     - <= 0.6 / 3.0, 0.6 / 3.5 ns
     - 0.039 / 1.081, 0.205 / 1.285 ns
     - 0.055 / 0.929, 0.146 / 1.197 ns
     - clock report
   * - clock-pin slew at tt
     - <= 150 ps
     - 117.8 ps
     - 112.3 ps
     - sign-off
   * - SRAM input slew, every corner
     - <= 0.25 ns (the plan's)
     - 0.173 ns at ss
     - 0.162 ns at ss
     - SRAM slew report
   * - late reset flag ordering margin, ss / tt / ff
     - >= 0 (the plan's)
     - +1.717 / +0.890 / +0.551 ns
     - +2.069 / +1.126 / +0.713 ns
     - ordering check
   * - flag to the macros' port-0 pins, setup slack at ss
     - >= 0
     - +7.012 ns
     - +2.881 ns
     - ordering check
   * - ``REVISION``, RTL and both netlists, reset value, after each reset, write ignored
     - 0x004B_1400 / 0x005A_1400
     - passes
     - passes
     - sign-off bench and gatesim
   * - revision bits on their own tie cells, synthesized and routed netlists
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - revision tie check
   * - spare cells: groups, cells, area
     - <= 2% of cell area
     - 38 groups, 608 cells, 4,850 um2, 1.28%
     - 39 groups, 624 cells, 4,977 um2, 1.27%
     - spare report
   * - farthest register / port-0 pin from a spare of some type
     - <= 200 um
     - 179.3 / 196.2 um
     - 183.4 / 196.9 um
     - spare report
   * - a register within reach of two groups can take
     - a few flops, a few tens of gates
     - 4 flops, 22 gates
     - 4 flops, 22 gates
     - spare report
   * - spare inputs tied (each check fails with one left untied)
     - every input
     - 1,254 of 1,254
     - 1,287 of 1,287
     - floorplan and clock checks
   * - metal trial M1 on R5: cells added / removed / moved / resized, base layers
     - 0 / 0 / 0 / 0, unchanged
     - 0 / 0 / 0 / 0, unchanged; one net rerouted; ``REVISION`` 0x004B_1401
     - no trial
     - ``cfr_r14_metal`` sign-off
   * - global-route overflow before detailed routing
     - 0 (the plan's aim)
     - 32 tracks, register channel only
     - 39 tracks, register channel only
     - global route, congestion map
   * - power at the bench workload
     - reported
     - 92.4 mW
     - 102.5 mW
     - sign-off (SRAMs estimated)
   * - static IR drop per rail
     - <= 3%
     - 0.044%
     - 0.048%
     - sign-off (estimate)
   * - throughput, latency
     - >= 99.9%, <= 80 cycles
     - 100%, 69 cycles
     - 100%, 69 cycles
     - sign-off bench
   * - die area, ports, pins, pin order, outline
     - release 1.0's (L21)
     - equal
     - equal
     - sign-off goals, frozen, rebuilt
   * - footprint and abstract against release 1.0
     - equal
     - 0 differences
     - 0 differences
     - footprint and abstract checks
   * - utilization of the placeable core, synthesized / placed
     - floats, reported
     - 48.0% / 50.0%
     - 48.1% / 50.1%
     - floorplan check
   * - instances, standard cells and macros
     - about 38,000 (an estimate)
     - 37,155
     - 39,153
     - hold report
   * - scan chains
     - 8, within 5%
     - 8 of 589 to 590, 2 lockup latches
     - 8 of 589 to 590, 2 lockup latches
     - scan shift
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - sign-off
   * - equivalence with the RTL
     - proved
     - proved
     - proved
     - sign-off, ``make r14-equiv``, ``make r14-90-equiv``
   * - four-state check with every macro's port-0 select and write enable, and ``REVISION``
     - no unknown after reset
     - passes, with its two planted faults
     - as 75 MHz (one source set)
     - four-state check and its self-test
   * - hand-off port slacks from the views alone, 3 modes at 3 corners
     - within 5 ps of sign-off
     - 4,608 of 4,608
     - 4,632 of 4,632
     - view check
   * - coverage, lines / branches
     - >= 90%
     - 100% / 98.9%
     - 100% / 98.9%
     - sign-off
   * - mutants, all / control
     - >= 26 of 30 / 14 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - sign-off

The spare pool serves a fix of a few flops and a few tens of gates near any register. A fix the
size of ECO 1 or ECO 2 still needs new base layers (review F4). 810 to 921 registers lie within
reach of one whole group only, which holds 2 flops and 11 gates.

Release 1.4 status
------------------

Release 1.4 is commit ``4a26f53``. On a fresh clone of it with an empty build folder, ``make signoff`` rebuilt L21, E1, E2,
G3, R5, R6 and the trial M1 to GDS with their seven view sets (seven view checks passed, five
abstracts equal to release 1.0's) and gave SIGNOFF PASS for ``cfr_90``, ``cfr_eco1``,
``cfr_eco2``, ``cfr_r14``, ``cfr_r14_90`` and ``cfr_r14_metal``, with every own check passing on
all seven layouts and release 1.3's sweep failing on release 1.1's RTL as it must. ``cfr``
failed there only because an extra sign-off run started beside the three of the make target took
the memory, and the kernel killed one router process of its routing check; run again on the same
build, ``cfr`` gave SIGNOFF PASS, and ``make signoff-earlier`` run once more on that build passed
whole (runs/release.rst). ``signoff run --release`` passed for ``cfr_r14`` and ``cfr_r14_90`` on
the same build.

Open for release 1.4, as at release 1.5:

- Global routing leaves tracks over before detailed routing (review B5): 32 tracks on R5 and 39
  on R6, all in the register channel under the north pins, where about 200 nets cross in 89 um
  (runs/r14.rst). The pulse channels and the keep-out corner, which G3 overflowed (137 tracks),
  are clear. Every overflowed edge had free tracks, and detailed routing ends with 0 violations.
  Earlier layouts: about 50 on L21 and E1, 36 on G2, 137 on G3, and 167 congested edges on E2's
  incremental routes.
- Review items A1.3 and A1.5 (low): long port-0 routes to the CPGs and met3 pins of the mirrored
  macros off the track grid. Timing, DRC and LVS pass with them.
- Mutant survivor 23 (``cfr_out_fifo.sv:220``) acts only with a clk_dac reset shorter than the
  specified minimum, so no legal test reaches it.
- No bench runs test mode, so the late reset flag's test-mode branch is not covered.
- Zero-delay simulation cannot produce the race at the edge that review E1 describes. The unit
  benches imitate a disturbed take, and the ordering check covers the race on the layouts.
- A generator's read on port 0 of a pulse table can still be cut by the core reset's fall. A read
  changes no entry, and the specification says so.
- The release 1.1 reset runs place each reset at one random point of the stop's crossing to
  clk_reg, not at every cycle. The simulator can miss an asynchronous reset edge made in a time
  step where other bench processes resume. The release 1.1 bench moves each assertion into a
  step of its own, and release 1.0's bench, which is locked, does not.
- ``ID`` reads the same in every release. ``REVISION`` tells release 1.4 and later apart and
  reads 0 on releases 1.0 to 1.3, which can be told apart only by ``CTRL`` bit 3 (release 1.1
  onwards).
- 810 (R6) to 921 (R5) registers lie within reach of one whole spare group only, and the
  west-edge address pins of capture buffer 0 and pulse table 0 lie 193 to 197 um from their
  nearest spares of some types, within the 200 um reach by a few microns.
- The bench checks ``REVISION`` against the bench's own ``CFR_GRADE``. In an RTL run the RTL and
  the bench are compiled together, so a design file that gave them different grades would pass
  there; the gate-level runs on the synthesized netlist would catch it.
- SRAM timing, power and IR drop are estimates, since the macros have a typical view only.

Release 1.3: port-0 writes kept through a core reset
====================================================

Release 1.3 keeps every pulse-table and capture write through a core reset, which release 1.1
does not (erratum D5 of release 1.1, *cfr design review*, Review of release 1.2). A late reset
flag gates the macros' port-0 writes, the capture select loses its reset and the table writes go
through a registered stage (*cfr plan*, Release 1.3: port-0 writes kept through a core reset).
Function, registers, latency, pins and outline are unchanged. The 75 MHz grade is a functional
ECO on release 1.1's routed database (run E2, runs/eco2.rst), and the 90 MHz grade is built again
from release 1.3's sources in release 1.0's slot (run G3, runs/grade90.rst). Both have release
1.0's abstract. The picture is the layout of G3.

.. image:: layout_grade90.png
   :width: 640

Targets and results, release 1.3
--------------------------------

The figures come from ECO run E2 on E1 and layout run G3, made by the flow of commit ``3d7fcf6``
from release 1.3's sources (patches of commit ``eb085ff``), their whole sign-off runs with
``--record`` (runs/eco2.rst, runs/grade90.rst) and the own checks on them (``make
own-checks-eco2``, ``make own-checks-grade90``), which the release run on commit ``3d7fcf6``
repeated with the same figures.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - 75 MHz, E2
     - 90 MHz, G3
     - run
   * - clk_core and clk_dac period
     - 13.333 / 11.111 ns
     - 13.333 ns
     - 11.111 ns
     - sign-off goals
   * - setup slack, 3 modes, ss/tt/ff, 5% OCV
     - >= 0
     - +1.680 ns (func at ss)
     - +0.978 ns (func at ss)
     - sign-off
   * - hold slack, 3 modes, ss/tt/ff, 0.3 ns tester-clock skew in the scan modes
     - >= 0
     - +0.079 ns at ff
     - +0.080 ns at ff
     - sign-off
   * - hold buffers, all modes
     - < 8% of cell area
     - 222, 0.43%
     - 315, 0.52%
     - hold report
   * - clk_core skew / insertion at ss
     - <= 0.6 / 3.5 ns
     - 0.31 / 2.97 ns
     - 0.31 / 2.74 ns
     - clock report
   * - clk_dac, clk_reg skew / insertion at ss
     - <= 0.6 / 3.0, 0.6 / 3.5 ns
     - 0.02 / 1.36, 0.13 / 1.59 ns
     - 0.06 / 1.00, 0.24 / 1.51 ns
     - clock report
   * - clock-pin slew at tt
     - <= 150 ps
     - 139.0 ps
     - 116.9 ps
     - sign-off
   * - SRAM input slew, every corner
     - <= 0.25 ns (the plan's)
     - 0.165 ns at ss
     - 0.181 ns at ss
     - SRAM slew report
   * - late reset flag ordering margin, ss / tt / ff
     - >= 0 (the plan's)
     - +1.261 / +0.660 / +0.444 ns
     - +1.869 / +0.997 / +0.620 ns
     - ordering check
   * - flag to the macros' port-0 pins, setup slack
     - >= 0
     - +5.086 ns at ss
     - +4.446 ns at ss
     - ordering check
   * - core reset sweep of ``+test=reset_core`` (13 placed resets), RTL and both netlists
     - pass
     - pass at 13.333 ns
     - pass at 11.111 ns
     - sign-off bench and gatesim
   * - the same sweep on release 1.1's RTL and E1's netlists
     - fails
     - fails in 7 placements (8 errors)
     - 
     - ``make check-reset-sweep-release11``, runs/eco2.rst
   * - power at the bench workload
     - reported
     - 92.97 mW
     - 102.0 mW
     - sign-off (SRAMs estimated)
   * - static IR drop per rail
     - <= 3%
     - 0.044%
     - 0.048%
     - sign-off (estimate)
   * - throughput, latency
     - >= 99.9%, <= 80 cycles
     - 100.0%, 69 cycles
     - 100.0%, 69 cycles
     - sign-off bench
   * - die area, ports, pins, pin order, outline
     - release 1.0's (L21)
     - 5,826,524 um2; frozen against E1, east pin order equal
     - 5,826,524 um2; frozen against L21, east pin order equal
     - sign-off goals, frozen, rebuilt
   * - ECO cells added / removed / moved
     - <= 288 / only replaced cones / 0
     - 269 / 101, each named / 0
     - not an ECO
     - sign-off goals and frozen
   * - footprint and abstract against release 1.0
     - equal
     - abstract: 0 differences
     - floorplan and abstract: 0 differences
     - footprint and abstract checks
   * - utilization of the placeable core
     - floats
     - E1's placement
     - 48.1% synthesized, 49.9% placed
     - floorplan check
   * - instances
     - about 38,000 (an estimate)
     - 28,808 synthesized, 37,077 placed
     - 30,578 synthesized, 38,784 placed
     - sign-off, hold report
   * - scan chains
     - 8, within 5%
     - 582 to 612 flops (4.9%)
     - 589 to 590 flops
     - scan shift
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - sign-off
   * - equivalence
     - proved
     - with the patched synthesis and the RTL
     - also register by register against release 1.3's RTL; planted fault refused
     - sign-off, ``make grade90-speed-proof``
   * - four-state check with every macro's port-0 select and write enable
     - no unknown after reset
     - pass; planted unknown select caught
     - pass (same RTL)
     - ``make xcheck-eco2`` and its self-test
   * - hand-off port slacks from the views alone
     - within 5 ps of sign-off
     - 1,026 of 1,026 paths
     - 1,030 of 1,030 paths
     - view check
   * - coverage, lines / branches
     - >= 90%
     - 100% / 98.9%
     - 100% / 98.9%
     - sign-off
   * - mutants, all / control
     - >= 26 of 30 / 14 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - sign-off

Release 1.3 status
------------------

Release 1.3 is commit ``3d7fcf6``. On a fresh clone of it with an empty build folder, ``make
signoff`` rebuilt L21, E1, E2 and G3 to GDS with their four view sets (four view checks passed)
and gave SIGNOFF PASS for ``cfr``, ``cfr_eco1``, ``cfr_eco2`` and ``cfr_90``, with every own check
passing on all four layouts, the ordering check on E2 and G3, and release 1.3's sweep failing on
release 1.1's RTL as it must. ``signoff run --release`` passed for ``cfr_90`` and ``cfr_eco2`` on
the same build (runs/release.rst). The figures in the table are those of that run. The commits
after it up to ``1946350`` change documents only.

Closed for release 1.3:

- Specification: the write rule under the core reset, with the delay-line rows no longer kept
  (*cfr interface*, rst_core_n alone).
- RTL, testbench and unit benches as patches in ``eco2/``, applied after ``eco/`` to a copy of
  their own (release 1.1's copy stays as it was): the late reset flag, the capture select
  without reset, the table write stage; the core reset sweep in ``+test=reset_core``; unit
  benches of both write stages with four planted faults; the four-state check of the macros'
  port-0 pins with a planted unknown.
- ECO 2 on E1 (``make eco2-layout``), with ``signoff/cfr_eco2.toml`` (frozen against E1, cells
  added, removed and moved bounded), and the 90 MHz grade built from release 1.3's sources
  (``make grade90-layout``), judged by release 1.3's bench; D5's pending row is gone.
- The flag's ordering check on both layouts at every corner, with its self-test. A first layout
  of the grade (G3b) failed it by 0.085 ns at tt, and the flag now samples the synchronizer.
- Review items E1 to E5 and D5 (*cfr design review*, Review of release 1.2 and Review of
  release 1.3). Release 1.2's run record is corrected to G2's whole sign-off figures (+1.119 /
  +0.088 ns).

Open for release 1.3:

- Global routing of G3 leaves 137 tracks over on 129 edges, all with free tracks, at the pulse
  channel between the second and third pulse tables, the keep-out's north-west corner and the
  north pins; E2's incremental routes leave 167 congested edges. Detailed routing ends with 0
  violations on both.
- E2's chains are 4.9% apart, against the 5% limit, so a later ECO has little room there.
- No bench runs test mode, so the flag's test-mode branch is not covered (one of three
  uncovered branches).
- The 43 new flops of E2's table stage sit on control-gate leaves where the RTL puts them under
  the pool's gate; both gates are always enabled, and equivalence passes.
- Zero-delay simulation cannot produce the race at the edge that E1 describes. The unit benches
  imitate a disturbed take, and the ordering check covers the race on the layouts.
- The rule holds for every port-0 write. A generator's read on port 0 of a pulse table can still
  be cut by the reset's fall, since its select and address come from flops that the reset
  clears. A read changes no entry, and the specification says so.
- The open items of releases 1.1 and 1.0 below, apart from D5.

Release 1.2: the 90 MHz grade, not signed off
=============================================

Release 1.2 (commit ``f1b5f66``) was the 90 MHz grade of release 1.1. Its sign-off stayed open
on review item D5, and release 1.3's grade supersedes it. Its figures stay below as recorded.
The picture of its layout G2 was replaced by G3's, which stands under release 1.3.

Targets and results, release 1.2
--------------------------------

The figures come from layout run G2, made by the flow of commit ``ad066c9`` from release 1.1's
sources, its whole sign-off run of ``signoff/cfr_90.toml`` (runs/grade90.rst) and the own checks
on it (``make own-checks-grade90``).

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - clk_core and clk_dac period
     - <= 11.111 ns
     - 11.111 ns
     - sign-off goals (G2)
   * - setup slack, 3 modes, ss/tt/ff, 5% OCV
     - >= 0
     - +1.119 ns (func at ss)
     - sign-off (G2)
   * - hold slack, 3 modes, ss/tt/ff, scan modes with 0.3 ns tester-clock skew
     - >= 0
     - +0.088 ns at ff
     - sign-off (G2)
   * - hold buffers, all modes
     - < 8% of cell area
     - 258 buffers, 0.53%
     - hold report (G2)
   * - clk_core skew / insertion at ss
     - <= 0.6 / 3.5 ns
     - 0.26 / 2.98 ns
     - clock report (G2)
   * - clk_reg skew / insertion at ss
     - <= 0.6 / 3.5 ns
     - 0.22 / 1.26 ns
     - clock report (G2)
   * - clk_dac skew / insertion at ss
     - <= 0.6 / 3.0 ns
     - 0.03 / 1.16 ns
     - clock report (G2)
   * - clock-pin slew at tt
     - <= 150 ps
     - 116.7 ps
     - sign-off (G2)
   * - SRAM input slew, every corner
     - <= 0.25 ns (the plan's)
     - 0.172 ns at ss
     - SRAM slew report (G2)
   * - power at the bench workload
     - reported
     - 102.2 mW at 90 MHz (release 1.1: 92.7 mW at 75 MHz), SRAMs estimated at 5 mW each
     - sign-off (G2, E1)
   * - static IR drop per rail
     - <= 3%
     - 0.048% (estimate)
     - sign-off (G2)
   * - throughput, latency
     - >= 99.9%, <= 80 cycles
     - 100.0%, 69 cycles
     - bench at 11.111 ns (G2 sign-off)
   * - die area, outline, ports, pins, pin order
     - release 1.0's (L21)
     - 5,826,524 um2, frozen items unchanged, east pin order equal to ``doc/east_pins.txt``
     - sign-off goals, frozen and rebuilt (G2)
   * - floorplan die, core, rows and pins
     - L21's
     - 0 differences (1,501 rows, 162 pins)
     - footprint check (G2)
   * - abstract outline and pins
     - release 1.0's LEF
     - 0 differences (162 pins)
     - abstract check (G2)
   * - utilization of the placeable core
     - floats (release 1.0: 48.0%)
     - 48.0% synthesized, 49.8% placed
     - floorplan check (G2)
   * - instances
     - about 38,000 (an estimate)
     - 29,562 synthesized cells, 37,665 placed (taps excluded)
     - sign-off (G2)
   * - scan chains
     - 8, within 5%
     - 8 of 584 to 585 flops, 2 lockup latches
     - floorplan check, scan shift (G2)
   * - DRC, LVS, antennas
     - clean
     - 0 DRC, LVS clean, 0 antenna faults
     - sign-off (G2)
   * - equivalence with release 1.1's RTL, register by register
     - proved
     - equivalent; the planted wrong sign extension is refused
     - ``make grade90-speed-proof`` (G2 netlist)
   * - hand-off port slacks from the views alone
     - within 5 ps of sign-off
     - 1,027 of 1,027 paths
     - view check (G2)
   * - gate-level runs of the locked release 1.1 bench
     - pass
     - 22 of 24: ``+test=reset_core`` from random start 3 fails on both netlists (review D5)
     - sign-off gatesim (G2)
   * - coverage, lines / branches
     - >= 90%
     - 100% / 99.2%
     - sign-off (G2)
   * - mutants, all / control
     - >= 26 of 30 / 14 of 20
     - 29 of 30 / 20 of 20
     - sign-off (G2)

Release 1.2 status
------------------

Release 1.2 stands at commit ``f1b5f66``. On a fresh clone of it with an empty build folder,
``make signoff`` rebuilt all three releases and their views (three view checks passed) and gave
SIGNOFF PASS for ``cfr`` and ``cfr_eco1``, SIGNOFF OPEN for ``cfr_90`` with only the D5 run
open, and every own check passing on all three layouts; ``signoff run signoff/cfr_90.toml
--release`` on the same build failed on that run alone (runs/release.rst).

The 90 MHz grade meets every timing, physical and footprint target, but it is not signed off:
``signoff/cfr_90.toml`` ends OPEN on one item. Sign-off's gate-level run ``+test=reset_core``
from random start 3 finds that a core reset in the ``clk_core`` cycle after a capture stop loses
the snapshot's last entry, which the specification says is kept (review D5). Release 1.1's own
RTL and netlist fail the same run at 90 MHz. At 75 MHz sign-off's three random starts miss that
cycle, but release 1.1's RTL fails the check from random starts 6 and 15. The grade must keep
release 1.1's function and is judged by its locked bench, so the run stands in
``signoff/pending`` with its reason. No other item is open.

Closed for release 1.2:

- Constraints of the grade (``constraints/grade90/``) and one sign-off file of modes per grade,
  with the shared part free of the period (review D3); ``signoff/cfr_90.toml`` with its frozen
  footprint, rebuilt pin order and period goals.
- The baseline of release 1.1 at 90 MHz (runs/grade90_baseline.rst): 350 endpoints failing at ss,
  all in the arithmetic units.
- The grade's flow from synthesis to GDS in release 1.0's floorplan (``make grade90-layout``,
  settings in ``flow/grade90/config.mk``), with the footprint check and its one-row-more
  self-test (D1), the register-by-register proof against release 1.1's RTL with its planted
  fault (D2), own checks, views and abstract check. No speed patch and no ECO stage were needed,
  since G2 has no timing, electrical or routing violation.

Open for release 1.2:

- Review item D5 (above), in releases 1.1 and 1.2 alike.
- Global routing of G2 leaves 36 tracks over on 33 edges, all with free tracks, at the keep-out's
  north-west corner, the north pins and a pulse channel's top (runs/grade90.rst). Detailed
  routing ends with 0 violations.
- Release 1.1's open items below hold for the grade too, apart from its ECO figures.

Release 1.1: capture stopped by a dropped peak
==============================================

.. image:: layout.png
   :width: 640

Release 1.1 adds a capture run that a dropped peak ends, so that the predistortion firmware can
see an uncorrected peak (``CTRL.CAPTURE_ON_DROP``, ``STATUS.CAPTURE_TRIGGERED``). It is an ECO on
the routed release 1.0 database: the RTL and testbench changes are patches in ``eco/``, and the
layout change is a scripted ECO stage on layout L21 (run E1, runs/eco1.rst). No cell of release
1.0 moved, and ports, pins, outline and clock trees are unchanged. The picture is of L21, since
the 300 ECO cells do not show at this scale.

Targets and results, release 1.1
--------------------------------

The figures come from ECO run E1 on layout L21, made by the flow and patches of commit
``9deac08``, its whole sign-off run (runs/eco1.rst) and the own checks on it (``make
own-checks-eco1``), and the release run on commit ``240d10a`` (runs/release.rst).

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - setup slack, 3 modes, ss/tt/ff, 5% OCV
     - >= 0
     - +1.702 ns
     - sign-off (E1)
   * - hold slack, 3 modes, ss/tt/ff
     - >= 0
     - +0.080 ns
     - sign-off (E1)
   * - hold slack in the scan modes with 0.3 ns tester-clock skew
     - >= 0
     - +0.080 ns at ff, +0.349 ns at ss
     - sign-off (E1)
   * - hold buffers, all modes
     - < 8% of cell area
     - 215 buffers, 0.43%
     - hold report (E1)
   * - clk_core skew / insertion at ss
     - <= 0.6 / 3.5 ns
     - 0.26 / 2.90 ns
     - clock report (E1)
   * - clk_reg skew / insertion at ss
     - <= 0.6 / 3.5 ns
     - 0.13 / 1.58 ns
     - clock report (E1)
   * - clk_dac skew / insertion at ss
     - <= 0.6 / 3.0 ns
     - 0.02 / 1.36 ns
     - clock report (E1)
   * - clock-pin slew at tt
     - <= 150 ps
     - 121.7 ps
     - sign-off (E1)
   * - SRAM input slew, every corner
     - <= 0.25 ns (the plan's)
     - 0.165 ns at ss
     - SRAM slew report (E1)
   * - static IR drop per rail
     - <= 3%
     - 0.044% (estimate, SRAMs at 5 mW)
     - sign-off (E1)
   * - throughput
     - >= 99.9%
     - 100.0%
     - bench, +test=workload (E1 sign-off)
   * - latency, acceptance to FIFO write
     - <= 80 cycles
     - 69 at the ports (66 inside)
     - bench, +test=workload (E1 sign-off)
   * - instances
     - about 38,000 (an estimate)
     - 28,887 synthesized cells, 36,908 placed (taps excluded)
     - sign-off (E1)
   * - die area
     - 5,826,000 to 5,827,000 um2
     - 5,826,524 um2 (2,922.38 x 1,993.76 um)
     - sign-off goals (E1)
   * - scan chains
     - 8, within 5%
     - 8 of 582 to 589 flops (1.2%), 2 lockup latches
     - floorplan check, scan shift (E1)
   * - DRC, LVS, antennas
     - clean
     - 0 DRC, LVS clean, 0 antenna faults
     - sign-off (E1)
   * - ECO: start cells moved
     - 0
     - 0
     - sign-off frozen and goals (E1)
   * - ECO: cells added
     - at most 2 x 246 (the patch's cone count)
     - 299
     - sign-off frozen and goals (E1)
   * - ECO: cells removed only in the replaced cones
     - the 71 named in ``signoff/cfr_eco1.toml``
     - 71
     - sign-off frozen (E1)
   * - ports, pins, pin order, outline, clock tree of L21
     - unchanged
     - unchanged, east pin order equal to ``doc/east_pins.txt``
     - sign-off frozen and rebuilt (E1)
   * - hand-off port slacks from the views alone
     - within 5 ps of sign-off
     - 1,026 of 1,026 paths
     - view check (E1)
   * - coverage, lines / branches
     - >= 90%
     - 100% / 99.2%
     - sign-off (E1)
   * - mutants, all / control
     - >= 26 of 30 / 14 of 20
     - 29 of 30 / 20 of 20
     - sign-off (E1)

Release 1.1 status
------------------

Release 1.1 is commit ``240d10a``. On a fresh clone of it with an empty build folder,
``make signoff`` rebuilt release 1.0 (L21) and release 1.1 (E1) to GDS and both view sets, and
the sign-off runs of ``signoff/cfr.toml`` and ``signoff/cfr_eco1.toml`` and every own check on
both layouts passed; ``signoff run signoff/cfr_eco1.toml --release`` passed on the same build
(runs/release.rst).

Closed:

- Release 1.1: specification (*cfr interface*, Stop by a dropped peak), reference model, RTL,
  testbench and vectors as patches in ``eco/``; the review of the change, C1 to C4, each with its
  test (*cfr design review*, Review of release 1.1); the unit bench of the meeting rules with its
  planted fault; the ECO flow (``flow/eco_*``, ``make eco-layout``) and its sign-off
  configuration with its frozen table and targets; the release 1.1 views (``make views-eco1``)
  with their check.
- Release 1.0, as before: RTL, testbench, model, unit benches, constraints for the three modes,
  synthesis, equivalence, floorplan, grid, scan, placement, clock tree, routing, GDS and views,
  rebuilt by ``make`` from this checkout and signed off by ``signoff/cfr.toml``.
- Design review R1 to R10, S1 to S6, A1.1, A1.2, A1.4, A1.6, B1 to B4 and B6.

Open, each with its reason in the *cfr design review* or the run records:

- Review item B5: global routing leaves about 50 tracks over on about 50 edges before detailed
  routing, on L21 and on E1 (runs/congestion.rst). Detailed routing ends with 0 violations.
- Review items A1.3 and A1.5 (low): long port-0 routes to the CPGs and met3 pins of the
  mirrored macros off the track grid. Timing, DRC and LVS pass with them.
- Mutant survivor 23 (``cfr_out_fifo.sv:220``, in both releases): it acts only with a clk_dac
  reset shorter than the specified minimum, so no legal test reaches it.
- The release 1.1 reset runs place each reset at one random point of the stop's crossing to
  clk_reg, not at every cycle. The simulator can miss an asynchronous reset edge made in a time
  step where other bench processes resume; the release 1.1 bench moves each assertion into a
  step of its own, and release 1.0's bench, which is locked, does not.
- ``ID`` reads the same in both releases; firmware tells them apart by ``CTRL`` bit 3.
- Erratum D5, found by release 1.2's sign-off and fixed in release 1.3: a core reset in the
  ``clk_core`` cycle after a capture write is taken loses that write, so after a stop the
  snapshot's last entry can hold the previous run's sample. Sign-off's three random starts do
  not place the reset in that cycle at 75 MHz, but random starts 6 and 15 do, and release 1.3's
  sweep fails on release 1.1 in seven placements (runs/eco2.rst). The integration notes give
  firmware's workaround for release 1.1 parts.
- SRAM timing, power and IR drop are estimates, since the macros have a typical view only.

Release 1.0
===========

Release 1.0 is commit ``de21ad9``, layout L21, and stays buildable: ``make`` rebuilds it from
the same ``rtl/`` and ``tb/``, and ``signoff/cfr.toml`` signs it off. Its figures (setup +1.703
ns, hold +0.080 ns, 214 hold buffers, 0.43%, clk_core skew and insertion 0.25 / 2.89 ns, 28,856
synthesized and 36,679 placed cells, coverage 99.7% / 98.8%, mutants 29 of 30 and 19 of 20)
are in runs/signoff.rst, and its release run in runs/release.rst. Its views are built into
``build/views/``.
