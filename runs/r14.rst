Layout runs of release 1.4
==========================

Release 1.4 is release 1.3's sources with the ``REVISION`` register, built again from synthesis
for both grades in release 1.0's footprint with spare cells, and a metal-only trial on the
75 MHz layout (*cfr plan*, Release 1.4: revision register and spare cells). Each full run is
``make r14-layout`` or ``make r14-90-layout`` at 8 threads, from synthesis through placement,
spares, scan, clock trees, routing, antennas, fill and GDS, in about five minutes. The Q runs are
trials that stop after global routing (4 threads), to judge a change where it shows. Overflow is
the global router's tracks over the adjusted capacity after its last pass, and after the
scan-mode hold repair on the global routes where two figures are given; every overflowed edge
still had free tracks.

Congestion
----------

G3 left 137 tracks on 129 edges in three places: the pulse-row channel between the second and
third pulse tables, the passage under the third table at the keep-out's north-west corner, and
the register channel under the north pins. The congestion report names the nets of each
overflowed edge, and the routed DEF the cells on them.

- In the pulse-row channel, 230 of the nets on overflowed edges joined cells that the placer had
  put in the open middle of the channel (y 1,029 to 1,189 um): the generators' tap and address
  registers, the pool's table write stage and the error unit's last stages. The generators sit
  south of the row and read port 0 on its north side (review A1.3), so their address logic lands
  between the two. Soft blockages over the open middles of the three channels keep cells out,
  and the channels then carry wires only (Q1).
- At the keep-out corner, the passage between the keep-out and the third table, 62 um high, is
  the only way from the delay line and its channel to the south band. On R2, 163 nets crossed
  it. 323 logic cells stood in the dead-end strip between the keep-out and the delay line, east
  of the passage, and 103 of the crossing nets ended on them. Soft blockages over the strip and
  the passage (Q4, Q5) took the corner from 96 tracks to none.
- In the register channel, about 200 nets cross the line x = 1,330 um in 89 um of height: the
  four capture read buses, the register port and the bridge. A site of padding on each side of
  every cell in the channel (Q2) left more free horizontal tracks; two sites (Q3) made it worse.
  This is the overflow that remains, 32 and 39 tracks on R5 and R6, all in the channel.

Port reassignment of generator 4 and moving generators 0 and 2 north of the pulse row (review
F5) were not tried, since the channel blockages removed the pulse-row overflow without them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - grade
     - overflow (tracks)
     - result
   * - G3
     - release 1.3's layout of the 90 MHz grade (runs/grade90.rst)
     - 90
     - 137 / 143
     - pulse channel, keep-out corner, register channel
   * - Q1
     - G3's netlist, soft blockages in the pulse channels' middles and at the keep-out corner
     - 90
     - 51
     - pulse channels clear; corner 39, register channel 12
   * - R1
     - release 1.4's netlist at 90 MHz, Q1's blockages, no spares
     - 90
     - 31 / 47
     - register channel 32, corner 11; 0 DRC
   * - Q2
     - R1 with one site of padding each side of every register-channel cell
     - 90
     - 20
     - register channel 15, corner 6
   * - Q3
     - R1 with two sites of padding
     - 90
     - 43
     - worse; one site kept
   * - R2
     - release 1.4's netlist at 75 MHz with Q2's settings
     - 75
     - 109 / 122
     - corner 96; one met1 spacing fault at the keep-out's west edge after detailed routing
   * - Q4, Q5
     - soft blockage over the strip between the keep-out and the delay line
     - 75, 90
     - 14, 24
     - corner clear at both grades; register channel alone
   * - R3, R4
     - full runs with Q4's settings, no spares
     - 75, 90
     - 14 / 16, 24 / 30
     - 0 DRC; the views' check failed by 5.8 ps on the reference pin of clk_reg, which led to
       constraints resolved one corner a session
   * - R5, R6
     - with the spare groups
     - 75, 90
     - 25 / 32, 34 / 39
     - 0 DRC; the release 1.4 layouts
   * - M1
     - metal-only trial on R5: ``METAL`` bit 0 moved to the tie's high output
     - 75
     - 
     - 0 DRC, 0 antenna faults; 409,102 cells, none added, removed, moved or changed

Sign-off
--------

Each layout's whole sign-off run with ``--record`` in the working checkout (runs/signoff.csv):
``SIGNOFF PASS cfr_r14: 31 passed``, ``SIGNOFF PASS cfr_r14_90: 31 passed`` and ``SIGNOFF PASS
cfr_r14_metal: 31 passed``, each with levels and faults not applicable and the record written.
The excerpt is ``cfr_r14`` on R5; the other two list the same checks.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  frozen       4 of 4 items passed, 564 s
   PASS  crossings    14 of 14 items passed, 669 s
   PASS  parasitics   3 of 3 items passed, 733 s
   PASS  electrical   28 of 28 items passed, 734 s
   PASS  slack        72 of 72 items passed, 739 s
   PASS  corners      15 of 15 items passed, 739 s
   PASS  routing      6 of 6 items passed, 783 s
   PASS  grid         7 of 7 items passed, 822 s
   PASS  antenna      1 of 1 items passed, 830 s
   PASS  placement    4 of 4 items passed, 977 s
   PASS  exceptions   3 of 3 items passed, 1056 s
   PASS  clocks       33 of 33 items passed, 1056 s
   PASS  constrained  26 of 26 items passed, 1056 s
   PASS  sdc          34 of 34 items passed, 1056 s
   PASS  equiv        6 of 6 items passed, 1105 s
   PASS  bench        17 of 17 items passed, 1110 s
   PASS  coverage     3 of 3 items passed, 1219 s
   PASS  power        5 of 5 items passed, 1265 s
   PASS  macros       11 of 11 items passed, 1379 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  lvs          11 of 11 items passed, 1613 s
   PASS  rtl          7 of 7 items passed, 1650 s
   PASS  gatesim      24 of 24 items passed, 1788 s
   PASS  mutants      2 of 2 items passed, 2228 s
   PASS  drc          3 of 3 items passed, 2262 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.c
   SIGNOFF PASS cfr_r14: 31 passed; not applicable: levels, fau

.. list-table::
   :header-rows: 1

   * - figure
     - R5, 75 MHz
     - R6, 90 MHz
     - M1, trial on R5
   * - worst setup, func at ss / tt / ff
     - +1.531 / +4.146 / +4.749 ns
     - +0.558 / +3.451 / +3.888 ns
     - as R5
   * - worst hold at ff, every mode
     - +0.085 ns
     - +0.088 ns
     - as R5
   * - clock-pin slew at tt
     - 117.8 ps
     - 112.3 ps
     - as R5
   * - power at the workload, static drop
     - 92.4 mW, 0.044%
     - 102.5 mW, 0.048%
     - as R5
   * - coverage lines / branches, mutants all / control
     - 100% / 98.9%, 29 of 30 / 20 of 20
     - the same
     - the same
   * - cells added / removed / moved / resized against the start, nets rerouted
     - not an ECO (start L21: ports, pins, pin order, outline kept)
     - not an ECO (the same)
     - 0 / 0 / 0 / 0, 1 (start R5: placement, clock tree and base layers kept too)

The own checks passed on all three layouts (``make own-checks-r14``, ``make own-checks-r14-90``,
``make own-checks-r14-metal``): four-state check and its two planted faults, scan shift through
the eight chains, clock report, hold report, SRAM input slew, ordering check and its planted late
flag, floorplan check with the spare ties, footprint comparison, revision tie check and its
self-test, spare report and its layout self-test (one group removed), and the clock report's
spare self-test (one spare clock on a leaf). Their figures are in the README's table.

Metal trial
-----------

``make r14-metal-layout`` read R5's routed database, moved the net of ``METAL`` bit 0,
``u_regs.u_revision.value[0]``, from the LO to the HI output of
``u_regs.u_revision.g_bit[0].u_tie.u_cell``, dropped the unloaded net that HI had held, routed
the one net again globally and in detail, and compared every cell of the database, fill included,
with the start: 409,102 cells, none added, removed, moved or changed. Detailed routing and the
antenna check found no fault, so no diode was needed. The stock final step and the GDS merge then
ran as for the ECOs. The trial's sources are release 1.4's with ``r14_metal/10-metal.patch``, and
its synthesis (29,095 cells) is the netlist that sign-off compared with the layout, so equivalence
and the RTL comparison passed and the bench read 0x004B_1401.

