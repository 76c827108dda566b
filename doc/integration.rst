=====================
cfr integration notes
=====================

``cfr`` is delivered as a hard block for the transmit chain, between the
modulator and the predistorter. Its ports, registers and reset behaviour are
specified in *cfr interface* and its floorplan and clocking in *cfr plan*.
These notes give what the chip top must provide and what it receives.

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
absorbs any fixed phase between them, and we derive that it rides out about
three cycles (40 ns) of ``clk_dac`` gaining on ``clk_core`` and about six
(80 ns) of it falling behind, counted from the start of a session. A steady
frequency offset will empty or fill the FIFO. The block then stops
``pd_valid``, sets a status bit and restarts the stream, which the
predistorter sees as a gap.

All crossings inside the block are synchronized. In the functional mode the
crossings are constrained to one ``clk_core`` period of delay by the block's
own constraints, and the top times only its paths to and from the block's
pins. In both scan modes the tester drives all three clock pins from
one clock, and all cross-domain paths are timed (*cfr plan*, Clocks, resets
and modes).

Resets
======

``rst_core_n``, ``rst_dac_n`` and ``rst_reg_n`` are active low. Each can be
asserted at any time, alone or with the others, and is released through a
synchronizer inside the block, so the top needs no synchronizer of its own.
Each must be held for the minimum length given in *cfr interface*, Resets,
with all three clocks running. At power-up all three are asserted together.
While ``test_mode`` is 1 the synchronizers are bypassed and the tester drives
the resets directly.

Predistorter port
=================

``pd_data`` and ``pd_valid`` are launched by ``clk_dac`` flops inside the
block. Their output delay and hold budgets (*cfr plan*, Constraints) are
taken against ``clk_dac`` at the block pin. The top must clock the
predistorter's input flops with an insertion delay close to the block's own
``clk_dac`` insertion, so that both budgets hold.

The ``clk_dac`` insertion delay, from the pin to the block's ``clk_dac``
flops, is taken from the routed layout at ``N_CPG`` = 5 at each corner. On the
first routed database, built at ``N_CPG`` = 4, the clock report
(``scripts/clock_report.py``) read 1.06, 0.62 and 0.43 ns at ss, tt and ff,
with at most 0.015 ns of skew.

East-edge pin order
-------------------

The predistorter port leaves the east edge north of the keep-out. The plan
places its pins on met3, starting just north of the keep-out guard, in this
order from south to north:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - position
     - pin
   * - 1
     - ``clk_dac``
   * - 2
     - ``rst_dac_n``
   * - 3
     - ``pd_valid``
   * - 4 to 35
     - ``pd_data[0]`` to ``pd_data[31]``

This is the planned order. The final order and coordinates are taken from
the routed layout's DEF by a script and replace this table.

Power
=====

The block's supply nets are ``VPWR`` and ``VGND``, and its power pins are
its met5 horizontal straps, which follow the chip's pitch (*cfr plan*, Power
grid). The SRAM macros' ``vccd1`` and ``vssd1`` pins join these nets inside
the block. The top connects its grid to these straps. The block uses met1 to
met4 for signals and met5 for power, so the top routes no signals over it.

The block's static drop limit applies to its own grid, from its met5 pins
to its cells and macros. The top's grid drop to those pins adds to it, so the
chip's drop limit must be shared between the two levels.

Keep-out
========

The south-east corner of the block is a square of one quarter of the
outline width with a 20 um guard on its north and west sides (*cfr plan*,
Floorplan). It holds no cells, no signal routing on met1 to met5
and no power grid. The hand-off LEF leaves it free for the transmit
synthesizer, whose ``clk_dac`` enters the block at the south end of the east
pins.

Scan
====

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
with ``scan_en`` and ``test_mode`` on the north edge. Each chain holds a
lockup latch at each change of clock domain. The chain order is
written by the placement step and is handed over with the netlist.

Hand-off views
==============

``make views`` builds the hand-off views (GDS, LEF, Liberty per corner,
netlist, SPEF per corner, SDC per mode) from the last routed design into
``build/views/``. None has been built yet. The scan chain order, the east-edge
pin order from the routed DEF and the hold-buffer report against the 8%
budget are handed over with them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - file
     - contents
   * - layout
     - ``cfr.gds``
     - block with the SRAM macros merged
   * - abstract
     - ``cfr.lef``
     - outline, pins, obstructions outside the keep-out
   * - timing
     - ``cfr_ss_100C_1v60.lib``, ``cfr_tt_025C_1v80.lib``,
       ``cfr_ff_n40C_1v95.lib``
     - functional-mode timing at each corner
   * - netlist
     - ``cfr.v``
     - routed netlist with the scan chains stitched
   * - parasitics
     - ``cfr_<corner>.spef``
     - extracted parasitics for each corner
   * - constraints
     - ``cfr_func.sdc``, ``cfr_scan_shift.sdc``, ``cfr_scan_capture.sdc``
     - one per mode
