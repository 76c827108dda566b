=====================
cfr integration notes
=====================

``cfr`` is delivered as a hard block for the transmit chain, between the
modulator and the predistorter. Its ports, registers and reset behaviour are
specified in *cfr interface* and its floorplan and clocking in *cfr plan*.
These notes give what the chip top must provide and what it receives. Every
figure is from the release layout, run L21, and its whole sign-off run
(runs/signoff.rst), unless a line says otherwise. Figures that involve the
SRAM macros are estimates, because the macros have a typical timing and
power view only (see `What rests on estimates`_).

Release 1.6
===========

Release 1.6 lays out release 1.4's function again at both grades with more
routing room in the register channel and qualifies spare gates in metal
(*cfr plan*, Release 1.6: routing margin on the full-size block): run K1 at
75 MHz and run K2 at 90 MHz (runs/r16.rst). It replaces release 1.4 in the
same slot. For chip integration:

- Ports, pins, pin order, layers, outline, keep-out, power pins and the
  abstract are release 1.0's at both grades. The frozen checks of
  ``signoff/cfr_r16.toml`` and ``signoff/cfr_r16_90.toml`` hold them against
  L21, both LEFs equal release 1.0's (``make views-r16``,
  ``make views-r16-90``) and both east-edge pin orders equal
  ``doc/east_pins.txt``.
- Function, latency, throughput, constraints and the register map are
  release 1.4's. ``REVISION`` reads 0x004B_1600 at 75 MHz and 0x005A_1600 at
  90 MHz (*cfr interface*, REVISION).
- Every layer of the GDS is new: the capture buffers sit 20.70 um further
  south inside the core, and cells, wires and the grid inside the core are
  the release's own, so the top merges the block's GDS and runs its checks
  again. Netlists, parasitics, timing views and chains are new in
  ``build/views_r16/`` and ``build/views_r16_90/``, and the tester's patterns
  come from each grade's netlist and ``scan_chains.txt``.
- The spare groups have new places (40 at 75 MHz, 41 at 90 MHz, release
  1.4's content, 1.30% and 1.33% of the standard-cell area). Every register is
  within 172 um of every spare type. Three macro port-0 pins are farther than
  the 190 um asked, the farthest 205 and 217 um (``signoff/pending``).
- A metal-only fix on release 1.6 can use spare gates in a timed path: the
  trial KM on K1 routed a capture read data bit through two spare inverters
  and moved a ``REVISION`` bit, with no cell added, removed, moved or
  resized. A fix that uses a spare flop adds a clock sink, which its
  sign-off configuration lists under the frozen table's ``except``.

Release 1.5, the compact derivative
===================================

``cfr_compact`` is release 1.4's 75 MHz block in a smaller slot (*cfr plan*,
Release 1.5: the compact derivative), run C11 (runs/compact.rst). Function,
latency, throughput, constraints, clocks, chains and the register map are
release 1.4's at 75 MHz. For chip integration it differs from release 1.4 in
its outline, abstract and pin places:

- The die is 2,300.00 by 1,999.20 um (4,598,160 um2) against release 1.0's
  2,922.38 by 1,993.76 um. The keep-out for the transmit synthesizer is
  unchanged in size and corner: the 730.595 um square at the die's south-east
  corner with the 20 um guard on its north and west sides, free of cells,
  signal routing and straps, and left free in the abstract.
- The east pins (``pd_``, ``clk_dac``, ``rst_dac_n``) keep release 1.0's order,
  layer and heights above the south edge (doc/east_pins.txt), so the
  predistorter meets them at the same places from the south-east corner; the
  sign-off configuration rebuilds the list and compares it.
- The west pins (``sym_``) lie at 572.2 to 697.3 um above the south edge. On the
  north edge ``clk_core`` is at x = 777.17 um, with ``rst_core_n``,
  ``test_mode``, ``scan_en`` and the scan ports west of it (655.7 to 771.7 um),
  and ``clk_reg``, ``rst_reg_n`` and the register port at 1,300.7 to
  1,742.3 um. The pitch and layers are release 1.0's.
- The views are in ``build/views_compact/`` (``make views-compact``): GDS, the
  abstract ``cfr.lef``, netlists, SPEF per corner, stand-alone constraints and
  Liberty per mode and corner, ``scan_chains.txt``, the hold report and the
  east pin order. The abstract is the derivative's own and is not compared
  with release 1.0's. The tester's patterns come from its own netlist and
  chain order (8 chains of 589 to 590 flops with two lockup latches each, as
  in release 1.4).
- ``REVISION`` reads 0x004B_1500: ``BASE`` 0x15 marks the derivative's own
  base layers (*cfr interface*, REVISION). A metal-only fix on the derivative
  takes its own spare cells (37 groups, 1.25% of the standard-cell area) and
  sets ``METAL``.
- The power grid follows release 1.0's rules and stops at the keep-out, with
  met5 straps as block pins.

Release 1.4
===========

Release 1.4 implements both grades again from one source set with the
``REVISION`` register and spare cells (*cfr plan*, Release 1.4: revision
register and spare cells): run R5 at 75 MHz and run R6 at 90 MHz. For chip
integration:

- Ports, pins, pin order, outline, keep-out, power pins and the abstract are
  those of release 1.0 in both grades. The frozen checks of
  ``signoff/cfr_r14.toml`` and ``signoff/cfr_r14_90.toml`` hold them against
  L21, both LEFs equal release 1.0's (``make views-r14``,
  ``make views-r14-90``), and both east-edge pin orders equal
  ``doc/east_pins.txt``.
- Function and latency are release 1.3's. ``REVISION`` at 0x00B reads
  0x004B_1400 on the 75 MHz grade and 0x005A_1400 on the 90 MHz grade
  (*cfr interface*, REVISION). It reads 0 on releases 1.0 to 1.3, where
  firmware that cannot rule out release 1.1 applies the workaround below,
  which is harmless on release 1.3.
- Netlists, parasitics, constraints, timing views and chains are new for both
  grades, in ``build/views_r14/`` and ``build/views_r14_90/``. The
  stand-alone constraints now come per mode and corner (`Port budgets`_).
  The tester's patterns must be generated again from each grade's netlist and
  ``scan_chains.txt``.
- Each layout holds spare cells named ``spare_*`` (38 groups at 75 MHz, 39 at
  90 MHz, 16 cells each, 1.28% and 1.27% of the standard-cell area). They are
  off the scan chains, every input is tied to a tie cell of its group, and
  their outputs are open, so they draw only leakage. A later metal-only fix
  takes cells from the groups within 200 um of the registers that it
  changes: every register and macro port-0 pin lies within 200 um of every
  spare type, and within reach of two groups a fix can take four flops and
  22 gates (spare report). A fix of ECO 1's or ECO 2's size still needs new
  base layers.
- A metal-only change keeps every cell in its place, fill included, so the
  base layers of the grade are reused and only its metal and via masks
  change; it sets ``METAL`` in ``REVISION`` in the same change. The trial M1
  on R5 (runs/r14.rst) moved one revision bit so and signed off with no cell
  added, removed, moved or resized. Its layout is a qualification of the
  mechanism, not a release.
- Power at the workload is 92.4 mW at 75 MHz and 102.5 mW at 90 MHz, and the
  static drop stays under 0.05% (sign-off of R5 and R6).

Release 1.3
===========

Release 1.3 keeps the pulse-table and capture writes through a core reset
(*cfr plan*, Release 1.3: port-0 writes kept through a core reset) in both
grades: ECO 2 on release 1.1's layout for 75 MHz (run E2) and the 90 MHz
grade built again from release 1.3's sources (run G3). For chip integration:

- Ports, pins, pin order, outline, keep-out, power pins and the abstract are
  those of release 1.0 in both grades. The frozen checks of
  ``signoff/cfr_eco2.toml`` (against E1) and ``signoff/cfr_90.toml``
  (against L21) hold them, ``make check-abstract-eco2`` and
  ``make check-abstract-grade90`` compare both LEFs with release 1.0's, and
  both east-edge pin orders equal ``doc/east_pins.txt``. No cell of E1 moved.
- Registers, register map, function and latency are unchanged, so firmware
  does not change, apart from the workaround below, which release 1.3 no
  longer needs.
- The timing views are new for both grades and replace release 1.1's and
  release 1.2's as sets: ``make views-eco2`` builds them into
  ``build/views_eco2/`` from E2 at 75 MHz, and ``make views-grade90`` into
  ``build/views_grade90/`` from G3 at 90 MHz. Each view check reproduces sign-off's
  ``func`` port slacks within 5 ps (1,026 of 1,026 paths on E2, 1,030 of 1,030 on G3). The
  netlists have 37,085 (E2) and 38,792 (G3) instances with their diodes. Insertion delays at ss
  are ``clk_core`` 2.665 to 2.974 ns, ``clk_dac`` 1.335 to 1.355 ns and ``clk_reg`` 1.454 to
  1.586 ns on E2, and ``clk_core`` 2.426 to 2.738 ns, ``clk_dac`` 0.946 to 1.002 ns and
  ``clk_reg`` 1.272 to 1.507 ns on G3 (clock reports).
- Power at the workload is 92.97 mW on E2 at 75 MHz and 102.0 mW on G3 at 90 MHz, and the
  static drop stays under 0.05%.
- The chains change in both grades, so the tester's patterns must be
  generated again from each grade's netlist and chain order
  (``scan_chains.txt`` in each view folder).

Erratum D5 of release 1.1 and its workaround
--------------------------------------------

Release 1.1 (and the 90 MHz grade of release 1.2, never signed off) performs
a capture write one ``clk_core`` edge after the write is taken, through a
select that the core reset clears. A core reset that falls in that cycle
loses the write. Firmware on release 1.1 parts must therefore assume that:

- after a core reset within one core cycle of a capture stop, entry
  ``CAPTURE_POINTER - 1`` of the snapshot (the stop sample) can hold the
  previous run's sample, and after a core reset during a capture run the
  last entry written can do the same
- after a core reset during a pulse-table write, a row of the table can be
  wrong, so firmware loads the whole table again after any core reset that
  may have met a table write.

Release 1.3 performs every write taken before the fall, so neither applies.

Release 1.2
===========

Release 1.2 is the 90 MHz grade of release 1.1 (*cfr plan*, Release 1.2: the
90 MHz grade), implemented again from synthesis in the same slot. Release 1.1
stays the 75 MHz grade. For chip integration:

- The abstract is release 1.0's. Outline, keep-out, rows, every pin's shape
  and place, the power pins and the east-edge pin order are those of L21:
  ``make check-abstract-grade90`` finds no difference between the two LEFs
  (162 pins), the frozen check of ``signoff/cfr_90.toml`` holds ports, pins,
  pin order and outline to L21, and the pin order equals
  ``doc/east_pins.txt``. Everything inside the core is new: cells, trees and
  the placement of the logic.
- ``clk_core`` and ``clk_dac`` run at 11.111 ns. ``clk_reg`` stays at 50 ns and
  the tester at 40 ns. Port budgets are unchanged in ns, so the ``sym_``
  inputs leave 4.7 ns inside the block and the ``pd_`` outputs need the same
  5.3 ns outside.
- The timing views are new and replace release 1.1's as a set:
  ``make views-grade90`` builds them into ``build/views_grade90/`` from
  layout G2 (stand-alone SDC per mode at 90 MHz, Liberty per mode and
  corner, one session each, SPEF per corner, netlist of 37,673 instances with
  its diodes, scan chain order, hold report). The view check reproduces
  sign-off's ``func`` port slacks on 1,027 of 1,027 paths within 5 ps.
- Insertion delays on G2, with the release's constraints and the same
  method as below, are: ``clk_core`` 2.718 to 2.977 ns at ss, 1.534 to
  1.701 ns at tt and 1.039 to 1.155 ns at ff (4,352 sinks); ``clk_dac``
  1.127 to 1.161 ns at ss, 0.646 to 0.672 ns at tt and 0.443 to 0.465 ns at
  ff (65 sinks); ``clk_reg`` 1.039 to 1.258 ns at ss, 0.595 to 0.732 ns at
  tt and 0.405 to 0.503 ns at ff (277 sinks). ``clk_dac`` arrives about
  0.2 ns earlier than in release 1.0, so a top that balances it against the
  transmit synthesizer must take the new figures.
- At the workload of the top-level testbench at 90 MHz, sign-off estimates
  102.2 mW, of which 70.7 mW is in the SRAMs (5 mW each while active), against
  92.7 mW for release 1.1 at 75 MHz. The static drop is 0.86 mV (0.048%),
  within the 0.5% that the block claims of the 3% budget.
- The chains hold 582 to 589 flops in release 1.1 and 584 to 585 in
  release 1.2 (``build/views_grade90/scan_chains.txt``), so the tester's
  patterns must be generated for the grade's own netlist.
- The grade carries release 1.1's function unchanged, including review item
  D5: a core reset in the ``clk_core`` cycle after a capture stop loses the
  snapshot's last entry. Release 1.2 is not signed off while that run stands
  in the pending list (README).

Release 1.1
===========

Release 1.1 is an ECO on the release 1.0 layout that lets a dropped peak end
a capture run (*cfr plan*, Release 1.1). For chip integration:

- Ports, pin shapes, pin order, outline, keep-out, power pins and the clock
  trees are those of release 1.0. The frozen check of
  ``signoff/cfr_eco1.toml`` holds them to L21, and the east-edge pin order
  equals ``doc/east_pins.txt``. No cell of release 1.0 moved.
- Two register bits are new: ``CTRL.CAPTURE_ON_DROP`` (bit 3) and
  ``STATUS.CAPTURE_TRIGGERED`` (bit 7), in *cfr interface*. In release 1.0 they
  read 0 and ignore writes. ``ID`` is the same in both releases, so firmware
  that must tell them apart writes ``CTRL`` bit 3 and reads it back.
- The timing views change, since 300 cells were added, 71 removed and 785
  nets routed again. Release 1.1's views are built from the ECO layout into
  ``build/views_eco1/`` by ``make views-eco1`` and must replace release
  1.0's as a set. On E1 the clock report reads insertion delays within
  5 ps of those below (``clk_core`` 2.642 to 2.899 ns at ss, 4,352 sinks),
  the view check reproduces sign-off's port slacks on 1,026 of 1,026 paths
  within 5 ps, the netlist has 36,916 instances, the chains hold 582 to 589
  flops and the hold report counts 215 buffers (0.43%). The tester-clock
  skew and the port budgets are unchanged.

Figures in the rest of these notes are from release 1.0 (L21) where a line
does not name E1, the layout of release 1.1.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - pin
     - frequency
     - source
     - relationship
   * - ``clk_core``
     - 75 MHz
     - SoC system PLL
     - asynchronous to ``clk_reg``
   * - ``clk_dac``
     - 75 MHz
     - transmit synthesizer in the keep-out
     - same frequency as ``clk_core``, any phase
   * - ``clk_reg``
     - 20 MHz
     - control fabric
     - asynchronous to both

``clk_dac`` and ``clk_core`` must come from one reference. The output FIFO
absorbs any fixed phase between them, and we derive that it rides out at
least three cycles (40 ns) of ``clk_dac`` gaining on ``clk_core`` and at least
six (80 ns) of it falling behind, counted from the start of a session. A steady
frequency offset will empty or fill the FIFO. The block then stops
``pd_valid``, sets a status bit and restarts the stream, which the
predistorter sees as a gap.

All crossings inside the block are synchronized. In the functional mode the
crossings are constrained to one ``clk_core`` period of delay by the block's
own constraints, and the top times only its paths to and from the block's
pins.

Insertion delay
---------------

Insertion runs from the clock pin to the clock pins of the block's registers
and SRAM macros. The clock report (``scripts/clock_report.py``) read it on
L21 with each corner's own extraction and the functional constraints, in
which a ``sky130_fd_sc_hd__buf_4`` drives the pin. The figures are late
arrivals with the constraints' 5% late derate, and are the same in all three
modes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_core`` (4,339 sinks)
     - 2.647 to 2.894 ns
     - 1.500 to 1.637 ns
     - 1.011 to 1.116 ns
   * - ``clk_dac`` (65 sinks)
     - 1.335 to 1.355 ns
     - 0.760 to 0.780 ns
     - 0.519 to 0.539 ns
   * - ``clk_reg`` (277 sinks)
     - 1.454 to 1.583 ns
     - 0.827 to 0.905 ns
     - 0.561 to 0.622 ns

The limits are 3.5 ns for ``clk_core`` and ``clk_reg`` and 3.0 ns for
``clk_dac``, with 0.6 ns of skew in each domain. The Liberty views carry the
same delays as clock-tree path tables over the slew at the pin, from each
corner's own extraction.

Tester clock in the scan modes
------------------------------

In ``scan_shift`` and ``scan_capture`` the top drives all three clock pins
from one 25 MHz tester clock, and every cross-domain path is timed. The top
must deliver the tester edge to the three pins within **0.3 ns of each
other, in either order**, at every corner. ``clk_core`` enters at the north
centre and ``clk_dac`` on the east edge 2.7 mm away, so the top balances its
two branches to that figure. The block's scan constraints carry the 0.3 ns
as inter-clock uncertainty on every pair of clocks, and the block closes
hold with it (worst scan-mode hold +0.080 ns at ff, +0.351 ns at ss).
*cfr plan*, Constraints, derives the figure.

Resets
======

``rst_core_n``, ``rst_dac_n`` and ``rst_reg_n`` are active low. Each can be
asserted at any time, alone or with the others, and is released through a
synchronizer inside the block, so the top needs no synchronizer of its own.
Each must be held low for at least 200 ns with all three clocks running
(*cfr interface*, Resets). At power-up all three are asserted together.
While ``test_mode`` is 1 the synchronizers are bypassed and the tester drives
the resets directly, timed as inputs of their own clock.

Port budgets
============

The budgets below are the specification's, in ``func`` at ss. Each is
counted from the mean clock arrival at the block's registers of that clock,
not from the clock pin, so the top adds that latency when it closes its side
of the path. From release 1.4 the view set holds stand-alone constraints for
each mode and corner, resolved as sign-off resolves them, one corner a
session: each names the register whose arrival is nearest the mean at that
corner as the ``-reference_pin`` of each budget, and ``reference_pins.txt``
gives the pin and its latency for every mode, clock and corner. The per-mode
files name one register for all three corners and serve only a session that
loads every corner at once; ``view_check.txt`` gives how far their pins lie
from each corner's. The pins below are release 1.0's per-mode ones.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - port
     - budget
     - reference
   * - ``sym_`` inputs, ``sym_ready``
     - input delay 6.0 ns, input hold 0.3 ns; output delay 5.3 ns
     - ``clk_core``, ``u_core_regs.ring_t2_entry[2][17]$_DFFE_PP1P_/CLK``
   * - ``pd_data``, ``pd_valid``
     - output delay 5.3 ns; held 0.4 ns after the edge at the neighbour
     - ``clk_dac``, ``u_out_fifo.read_pointer[4]$_DFFE_PP_/CLK``
   * - ``reg_`` inputs and outputs
     - input delay 25 ns, output delay 20 ns
     - ``clk_reg``, ``u_capture.g_buffer[1].u_sram.rdata1[18]$_DFFE_PP_/CLK``

The mean arrivals on L21, which the reference pins meet within 3 ps, are:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_core``
     - 2.658 ns
     - 1.509 ns
     - 1.029 ns
   * - ``clk_dac``
     - 1.283 ns
     - 0.735 ns
     - 0.507 ns
   * - ``clk_reg``
     - 1.492 ns
     - 0.848 ns
     - 0.579 ns

In the scan modes every port has 10 ns (a quarter of the tester period) of
input and output delay against its own clock.

Predistorter port
=================

``pd_data`` and ``pd_valid`` are launched by ``clk_dac`` flops inside the
block and leave the east edge just north of the keep-out. Their output delay
and hold are taken against ``clk_dac`` at the mean arrival above, so a
``pd_`` bit leaves the pin about that latency after the edge at the
``clk_dac`` pin. The predistorter's input flops must be clocked with an
insertion delay close to it, so that both budgets hold. On L21 sign-off
measured +5.189 ns of setup slack on the ``pd_`` outputs at ss and
+0.237 ns of output hold at ff.

East-edge pin order
-------------------

The 35 pins of the east edge (``clk_dac``, ``rst_dac_n``, ``pd_valid`` and
``pd_data``) sit on met3 at a pitch of 5.44 um, with ``clk_dac`` at the south
end, 5.78 um north of the keep-out guard (y = 750.72 um). Each pin is 2 um
long and 0.3 um wide and ends at the die's east edge (x = 2922.38 um).
``make views`` writes the order from the routed DEF with
``scripts/pin_order.py``, and the committed copy below is compared with it by
sign-off's rebuilt check, so the two cannot drift apart.

.. literalinclude:: east_pins.txt
   :language: none

Power
=====

The block's supply nets are ``VPWR`` and ``VGND``. Its power pins are its met5
horizontal straps, 1.6 um wide at the chip's 27.2 um pitch (*cfr plan*, Power
grid). The SRAM macros'
``vccd1`` and ``vssd1`` pins join these nets inside the block. The top
connects its grid to these straps. The block uses met1 to met4 for signals
and met5 for power, so the top routes no signals over it.

At the workload of the top-level testbench, sign-off estimates 92.8 mW, of
which 66.0 mW is in the SRAMs (5 mW each while active, as the specification
assumes). The static drop from the met5 pins to the cells and macros is
0.79 mV, 0.044% of the supply. The drop limit of 3% per rail is shared
between the block and the top, since the two add. We claim 0.5% of it
(9 mV) for the block's own grid, ten times its measured drop, and leave
2.5% to the top's grid up to the block's pins.

Keep-out
========

The south-east corner of the block is a square of one quarter of the outline
width with a 20 um guard on its north and west sides (x 2,171.66 to
2,922.38 um, y 0 to 750.72 um, guard included). It holds no cells, no
signal routing on met1 to met5 and no power grid. ``clk_dac`` enters the
block at the south end of the east pins, just north of it.

The technology has no overlap layer, so the LEF's ``SIZE`` is the whole
rectangle (2922.38 by 1993.76 um). Its obstructions cover nwell, pwell, li1
and met1 to met5 over the whole die except the keep-out, where the abstract
has no obstruction and no pin on any layer. ``make views`` checks the layout
clear of cells, pins, signal wires and grid there before it writes the LEF.
The top places the transmit synthesizer inside that square and may route
there on every layer from li1 to met5. Nothing in the abstract keeps the
top's cells out of the 20 um guard, so the top must keep its own cells
outside the guard where the separation matters.

Scan
====

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
with ``scan_en`` and ``test_mode`` on the north edge. ``test_mode`` bypasses
the reset synchronizers. ``scan_en`` selects the chains, opens every clock
gate and deselects every SRAM. The chains hold 582 or 583 flops each, 4,663
in all. Each chain starts with its share of the ``clk_reg`` and ``clk_dac``
flops and ends in ``clk_core``, with a ``dlxtn`` lockup latch at each change
of domain (two in all). ``scan_chains.txt`` in the view set gives each chain
in order, in the netlist's instance names, traced from the routed database.
Shift and capture run at 25 MHz.

Hand-off views
==============

``make views`` builds the views below from the routed database into
``build/views/``, and fails when one is missing or the set disagrees with
itself. Its view check reads only the folder's netlist, parasitics and
stand-alone constraints, with the kit's libraries and the SRAM views. From
release 1.4 it compares the port slacks of every mode at every corner with
sign-off's, each corner with its own constraints, and checks that each
corner's reference pins are sign-off's; on L21 all 4,617 port paths agree
within 5 ps (``view_check.txt``). Release 1.3's views were checked in ``func``
at ss and ff only (1,026 paths within 5 ps). The project's own functional
constraints, which take their budgets from the sign-off installation, fail
that check.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - file
     - contents
   * - layout
     - ``cfr.gds``
     - block with the SRAM macros merged, pin shapes on the pin datatype
   * - abstract
     - ``cfr.lef``
     - whole rectangle, 160 signal pins, met5 supply pins, obstructions
       outside the keep-out
   * - netlist
     - ``cfr.v``
     - routed netlist with the scan chains and the antenna diodes, naming
       exactly the instances that the parasitics name (36,687)
   * - physical netlist
     - ``cfr_physical.v``
     - every cell with taps, fill and decap, and supply connections, for LVS
       at the top
   * - parasitics
     - ``cfr_ss_100C_1v60.spef``, ``cfr_tt_025C_1v80.spef``,
       ``cfr_ff_n40C_1v95.spef``
     - extracted with the maximum, nominal and minimum RC rules
   * - constraints
     - ``cfr_<mode>_<corner>.sdc``, nine files; ``cfr_func.sdc``,
       ``cfr_scan_shift.sdc``, ``cfr_scan_capture.sdc``
     - stand-alone, reference pins resolved one corner a session (the
       per-mode files with every corner loaded), tester-clock skew in the
       scan modes
   * - timing models
     - ``cfr_<mode>_<corner>.lib``, nine files
     - each mode at each corner, from that mode and corner's constraints,
       each written in a session of its own
   * - reports
     - ``scan_chains.txt``, ``hold_report.txt``, ``east_pins.txt``,
       ``reference_pins.txt``, ``view_check.txt``
     - chain order, hold buffers against the 8% budget (214 buffers, 0.43%
       of the standard-cell area), pin order, reference pins and their
       latencies, view check

What rests on estimates
=======================

The SRAM macros have a typical (TT, 1.8 V, 25 C) Liberty view only. Every
path into or out of a macro, at every corner, uses that view with a 10%
derate, so the SRAM read and write margins, the clock latency of the macro
pins, the power of the macros and the static drop that it causes are
estimates. The macros' input slew limit of 0.25 ns is the project's own
(*cfr plan*, SRAM input slew), since their views are characterized only up
to 0.04 ns.
