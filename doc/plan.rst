========
cfr plan
========

``cfr`` is the crest-factor reduction block of the modem's single transmit
chain. It sits between the modulator and the predistorter. It takes 16-, 32-
and 64-APSK symbols, shapes them with a 4x root-raised-cosine interpolator,
finds the samples whose power rises above a clip target chosen per ring, and
subtracts band-limited cancellation pulses from a delayed copy of the stream.
The result crosses to the DAC clock through a FIFO, and the last 2,048
output samples are kept for the predistortion firmware.

We build it flat, as one level named ``cfr``, in sky130hd with eight sky130
SRAM macros. It runs at 75 MHz at the slow corner (ss, 1.60 V, 100 C). The
ports, registers and arithmetic are specified in *cfr interface*. The sizes
and margins below are derived from the kit's views, and a figure taken from a
run names that run.

Units and pipeline
==================

The block puts out one complex sample per cycle, 75 MS/s at 18.75 Msym/s.
Samples are 16-bit I and Q from the shaper output on. While the block is
enabled the stream does not stop.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - unit
     - module
     - function
   * - symbol input
     - ``cfr_symbol_in``
     - slot handshake, zero symbol on underrun
   * - shaper
     - ``cfr_shaper``
     - 24 programmable taps, 6 per phase, 12 multipliers (10 x 16)
   * - peak detector
     - ``cfr_peak_detect``
     - power against ``T2`` of the ring, local maximum over three samples,
       phase to 1/8 sample
   * - error unit
     - ``cfr_error``
     - folded vectoring CORDIC with a lockstep rotator of ``T/K``, two
       iterations a stage
   * - CPG pool
     - ``cfr_cpg_pool``, ``cfr_cpg``
     - allocate a free CPG, read the chosen phase one tap a cycle, scale by
       ``e`` (two 16 x 16 multipliers), sum the CPGs
   * - delay line
     - ``cfr_delay``
     - delays the shaper output by ``DEPTH``
   * - cancellation
     - ``cfr_cancel``
     - delayed sample minus CPG sum, saturate
   * - output FIFO
     - ``cfr_out_fifo``
     - 16 entries of 32 bits in flops, Gray pointers, session handshake
   * - capture
     - ``cfr_capture``
     - write pointer on ``clk_core``, reads on ``clk_reg``
   * - registers
     - ``cfr_regs``, ``cfr_reg_bridge``, ``cfr_core_regs``
     - ``clk_reg`` registers and capture read mux, four-phase bridge into
       ``clk_core``, core registers

Every kit cell stands in a wrapper: ``cfr_sram_256x32``,
``cfr_sram_512x32``, ``cfr_clock_gate``, ``cfr_sync`` and
``cfr_reset_sync``.

Latency and delay-line depth
----------------------------

The specification allows 80 cycles from the edge that transfers a symbol to
the FIFO write of its centre sample. The delay line must hold each sample for
as long as the detection path takes to bring the first tap of its pulse to
the cancellation input, plus the 32 taps that lie ahead of the peak, so
``DEPTH`` is the detection path plus 32. The table gives the budget that we
planned and the pipeline as the RTL builds it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - segment
     - planned
     - RTL
   * - symbol input
     - 1
     - 1
   * - shaper, to the centre tap (12) and through its stages (3)
     - 15
     - 15
   * - detection path: peak detector, error unit, CPG start
     - 4 + 10 + 6 = 20
     - 3 + 7 + 5 = 15
   * - pulse alignment, the peak's own sample meets tap 32
     - 32
     - 32
   * - cancellation
     - 2
     - 2
   * - FIFO write
     - in the 2 above
     - 1
   * - ``DEPTH`` = detection path + 32
     - 52
     - 47
   * - latency = symbol input + shaper + ``DEPTH`` + cancellation + write
     - 70
     - 66

In the RTL the detector takes 3 cycles from the shaper output to the peak
strobe, the error unit 7 to the pulse start, and the CPG start 5 to the first
product in the sum at the cancellation input. These figures are counted from
the RTL's registers and leave 14 cycles of the 80. The testbench measures at
the ports, where it cannot see the FIFO write. Its workload run
(``+test=workload``, RTL at ``N_CPG`` = 5) reports 69 cycles, which is the
time from acceptance to ``pd_data`` less the shortest FIFO transit of 3
cycles, and so bounds the 66 from above.

- A stage added on the detection path costs one cycle of latency and one
  delay-line entry. The detection path can grow to 29 cycles (depth 61)
  before the bound is reached.
- A stage added on the stream path between the shaper and the cancellation
  costs nothing, because the delay line gives up one entry for it.
- The delay line holds 256 entries, so its capacity does not limit the depth.

Sizing
------

``N_CPG`` is the sizing parameter, planned at 4 and accepted from 3 to 5 after
trial synthesis. Each pulse-table copy has two read ports and serves two
CPGs, so there are ``(N_CPG + 1)/2`` copies. Up to ``N_CPG`` peaks are
cancelled per 64-sample pulse.

Trial synthesis of the same RTL at each accepted value gave the cell counts
below (the trial synthesis record in runs/). All three are well under the
estimate of about 38,000 instances, and we take ``N_CPG`` = 5, the count
nearest to it. It is the RTL default. The block therefore has five CPGs,
three pulse-table copies and eight SRAM macros, and cancels up to five peaks
per pulse.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``N_CPG``
     - cells
     - registers
     - standard-cell area
     - SRAM macros
   * - 3
     - 25,918
     - 4,467
     - 264,655 um2
     - 7
   * - 4
     - 27,328
     - 4,565
     - 278,178 um2
     - 7
   * - 5
     - 28,712
     - 4,663
     - 290,928 um2
     - 8

The third copy does not fit beside the other two west of the keep-out, so
the outline is derived for this count and the pulse tables stand in a row
north of the keep-out (see `Floorplan`_).

The cell count in the locked limits (76,000) is a ceiling set at twice the
original plan, and sign-off fails only above 1.5 times it. It is not the
design's size. The design has 28,856 synthesized cells by sign-off's size
check and 36,679 placed instances with the tree and repair buffers, taps
excluded (layout run L21, after the capture fix), against the estimate of
about 38,000 instances.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 34 36 14

   * - instance
     - macro
     - ports and clocks
     - count at ``N_CPG`` = 5
   * - delay line
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - port 0 writes, port 1 reads, both on ``clk_core``
     - 1
   * - pulse table
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - port 0 and port 1 each feed one CPG on ``clk_core``, port 0 also takes
       register writes. Port 1 of the third copy is unused.
     - 3
   * - capture buffer
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - port 0 writes on ``clk_core``, port 1 reads on ``clk_reg``
     - 4

The macros occupy 7 x 683.1 x 416.54 um plus 479.78 x 397.5 um, which is
2.18 mm2 (the areas in their LEF and Liberty views agree). Every macro is
deselected while ``scan_en`` is 1, so shifting leaves the contents alone.

SRAM read margin
----------------

The macros return read data after the falling edge of their clock. Every
read port is registered in its wrapper at the next rising edge, with no logic
ahead of the flop. Read data at the wrapper is therefore valid from the
second rising edge after the address first appears, and it holds until the
next read of that port. The typical Liberty view of each macro (TT, 1.8 V,
25 C) gives the clock-to-output delay from the falling edge on ``dout0`` and
``dout1``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - macro
     - at 1.7 fF
     - at 27.6 fF (largest)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 0.383 ns
     - 0.529 ns
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 0.339 ns
     - 0.484 ns

At ``clk_core`` (13.333 ns), with the 10% derate that we give the macros for
their typical-only views:

.. list-table::
   :header-rows: 0
   :widths: 70 30

   * - falling edge
     - 6.667 ns
   * - clock to output, 0.529 ns plus 10%
     - 0.582 ns
   * - data valid at the macro pin
     - 7.249 ns
   * - left to the next rising edge
     - 6.084 ns
   * - less setup uncertainty (0.4 ns)
     - 5.684 ns
   * - less flop setup at ss (0.26 to 0.30 ns for ``dfxtp_1`` in the kit's
       ss 1.60 V 100 C Liberty)
     - about 5.4 ns

About 5.4 ns is left for the wire from the macro pin to the registering flop
and for skew between the macro's clock pin and the flop's. This is an
estimate, because the macros have a typical view only and their slow-corner
delay is not known. Data change half a cycle after the edge, so hold at the
registering flop is not a concern. Capture reads on ``clk_reg`` (50 ns) have
more than 20 ns.

SRAM input slew
---------------

The macros' Liberty views are characterized for input slews up to 0.04 ns
only, with setup and hold tables that do not change over that range, and
they limit the address and mask pins to 0.04 ns, which no standard cell can
drive. No view tells how a slower edge moves the instant at which the macro
samples. We take that instant to lie anywhere between 30% and 70% of the
supply, so an edge with a 10-90% slew ``s`` can move it by up to
``s/4`` either way. This error must stay inside the 0.1 ns hold margin
that the flow repairs to at every endpoint, the macro pins included. We
limit every SRAM data, address, select and write-enable input to 0.25 ns at
every corner, which keeps the error to 0.0625 ns and leaves a third of the
margin for the difference between the flow's estimate and extraction.

- The flow's run-time copies of the macro Liberty views carry this limit on
  each input pin in place of the kit's 0.04 ns, so that repair sizes and
  buffers the drivers to it (with the 30% slew margin, to 0.175 ns at the
  slow corner).
- ``scripts/sram_slew.py`` measures the slew at every SRAM input pin of the
  routed design at ss, tt and ff, each on its own extraction, and
  ``make signoff`` fails above the limit. On run L21 the worst pin was
  0.165 ns at ss (``din0[24]`` of capture buffer 1, driven by a
  ``clkbuf_2``), 0.102 ns at tt and 0.077 ns at ff. On run L17, before the
  limit, 355 pins were over 0.25 ns at ss and the worst reached 0.539 ns.
- Sign-off holds these pins to the constraints' design-wide 0.75 ns, as its
  macro-pin exception says.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 30 8 8 8

   * - clock
     - source
     - period
     - drives
     - setup unc.
     - insertion
     - skew
   * - ``clk_core``
     - SoC system PLL
     - 13.333 ns
     - datapath, core registers, all SRAM ports 0, ports 1 of the delay
       line and pulse tables, FIFO write side
     - 0.4 ns
     - 3.5 ns
     - 0.6 ns
   * - ``clk_dac``
     - transmit synthesizer
     - 13.333 ns
     - FIFO read side, ``pd_`` outputs
     - 0.4 ns
     - 3.0 ns
     - 0.6 ns
   * - ``clk_reg``
     - control fabric
     - 50 ns
     - register port, capture read ports
     - 1.5 ns
     - 3.5 ns
     - 0.6 ns

The three clocks are asynchronous to each other. ``clk_dac`` has the rate of
``clk_core`` at an unknown phase. Hold uncertainty is 50 ps on all clocks.
Insertion and skew are limits, measured at each corner from the clock pin to
each register and macro clock pin.

Each domain has its own reset (``rst_core_n``, ``rst_dac_n``, ``rst_reg_n``),
asserted asynchronously and released through ``cfr_reset_sync`` in its own
clock. In test mode the synchronizer is bypassed by a mux in the wrapper. No
asynchronous clear crosses domains. The FIFO and the register bridge are
cleared through their handshakes instead. *cfr interface* gives what each
reset does and its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - mode
     - clocks
     - period
     - case analysis
   * - ``func``
     - ``clk_core``, ``clk_dac``, ``clk_reg``
     - 13.333, 13.333, 50 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``scan_shift``
     - the same three names on their pins, one tester waveform
     - 40 ns each
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``scan_capture``
     - as in shift
     - 40 ns each
     - ``test_mode`` 1, ``scan_en`` timed as an input

Constraints
-----------

Setup is checked at ss with 5% OCV, hold at ss, tt and ff (1.95 V, -40 C), in
all three modes.

- ``func``: each crossing between the three clocks gets ``set_max_delay
  -ignore_clock_latency`` of one ``clk_core`` period (13.333 ns) and
  ``set_false_path -hold``. There are no clock groups and no blanket false
  paths.
- ``func`` ports: ``sym_`` inputs have 6.0 ns input delay and 0.3 ns input
  hold, ``sym_ready`` 5.3 ns output delay. ``pd_`` outputs have 5.3 ns output
  delay and must hold 0.4 ns after the clock edge at the neighbour. ``reg_``
  inputs have 25 ns input delay and ``reg_`` outputs 20 ns output delay.
  Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load
  10 fF.
- Scan modes: the tester drives all three clock pins from one clock, so all
  cross-domain paths are timed for setup and hold. Ports have 25% of the period
  (10 ns) as input and output delay.
- Scan modes, tester-clock skew: the top brings the tester clock to the three
  pins on branches of its own, ``clk_core`` at the north centre and
  ``clk_dac`` on the east edge 2.7 mm away. We allow the three pins to see
  the tester edge up to 0.3 ns apart, in either order. The figure is the
  on-chip variation of two top-level branches of up to 3.0 ns insertion each
  at ss (the block's own ``clk_dac`` limit), one early and one late by the
  5% derate, 2 x 0.15 ns. Each ordered pair of the three clocks gets it as
  inter-clock uncertainty, on top of the clock's own: 0.35 ns for hold, and
  0.7 ns (into ``clk_core`` and ``clk_dac``) or 1.8 ns (into ``clk_reg``)
  for setup. The integration notes give the top this limit.

Clock trees
===========

The tree builder builds all three trees on the placed design. Every
``clk_core`` leaf group sits below one clock-gate level, as the RTL
instantiates the gates. Groups without an enable get a gate that is always
enabled, so gated and free branches see the same delay. The gated groups are
the shaper taps, the ring table and the CPGs, which idle between peaks. Each
CPG gates the ungated ``clk_core`` itself, so the pool's own always-enabled
gate does not add a second level above it. The tree builder balances the
leaves of every gate against those of all the others, and the macro clock
pins are sinks of the same tree.

The trees are built to the budget below. The skew limit is split in two
halves: the builder is bound to half of it, and the other half is left for
routing, extraction at the slow corner and the 5% derates. Insertion is
measured at ss, where it is largest. Each budget is the specification's
limit less a margin for the difference between the builder's estimate and
the extracted tree.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - setting
     - value and reason
   * - cells
     - inverter pairs: ``inv_4``, ``inv_6``, ``inv_8``, ``inv_12``,
       ``inv_16``, ``clkinv_4``, ``clkinv_8``, ``clkinv_16``. An inverter
       pair has less delay than a buffer of the same drive. A tree of
       clock buffers reached the ``clk_core`` sinks 1.0 to 1.1 ns later
       (runs L18 and L18g in runs/congestion.rst).
   * - skew bound at the builder
     - 0.3 ns, half of the 0.6 ns limit. Without a bound the builder spends
       skew on timing.
   * - clustering and slew
     - the builder's own: clusters fill to the fanout limit, and the slew
       aim comes from the libraries. A 0.2 ns slew aim at the register pins
       added up to 1.2 ns of insertion (run L18b), and the typical clock-pin
       slew stays under sign-off's 150 ps without it.
   * - layers
     - ``met3`` and ``met4`` for every clock net. The upper half of the tree
       levels get double width and spacing.
   * - insertion budget at ss
     - ``clk_core`` 3.1 ns, ``clk_reg`` 3.1 ns, ``clk_dac`` 2.6 ns: the
       limits less 0.4 ns, since the extracted tree at the slow corner came
       0.1 to 0.4 ns later than the builder's estimate (runs L17 to L21).
   * - skew budget at ss
     - 0.3 ns at the builder, 0.6 ns after extraction with derates.

The project's clock report (``scripts/clock_report.py``) judges skew and
insertion against the limits in every mode and at every corner, from the
clock pin to every register and macro clock pin, each corner on its own
extraction. On the routed design of run L21 it passed everywhere and gave
the same latencies in all three modes:

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - clock
     - latency at ss
     - skew at ss
     - latency at ff
   * - ``clk_core``
     - 2.65 to 2.89 ns
     - 0.25 ns
     - 1.01 to 1.12 ns
   * - ``clk_reg``
     - 1.45 to 1.58 ns
     - 0.13 ns
     - 0.56 to 0.62 ns
   * - ``clk_dac``
     - 1.34 to 1.36 ns
     - 0.02 ns
     - 0.52 to 0.54 ns

- ``clk_reg`` serves the register channel and the capture row, where all of
  its sinks lie.
- ``clk_dac`` is a short tree from the east edge to the FIFO read side and
  the ``pd_`` flops. We leave it short and do not pad it towards
  ``clk_core``.
- In the scan modes one tester clock feeds all three trees, so the paths
  from ``clk_dac`` into the later ``clk_core`` need hold delay. They get it
  from the scan-mode hold repair (see `Test`_). The reverse direction has
  hold slack, and chain crossings are covered by their lockup latches.

The plan first called for a placed ``clk_core`` trunk with one gate level
at its taps. We built and measured it in runs L3 to L11. At ``N_CPG`` = 5 the
CPG pool and capture groups each span most of the die behind a single gate,
and their leaves ended 2.54 to 4.21 ns after the pin at ss, which misses both
limits (runs/clock_tree.rst). The trunk scripts were taken out of the flow
after commit ``c5e2b02``, where they can still be found.

Floorplan
=========

The figures in this section are those of the floorplan of run L21, generated
by ``flow/floorplan.py`` from the synthesized netlist at ``N_CPG`` = 5, and
of the placed design of the same run. The outline has not changed since run
L17.

Outline
-------

Utilization counts standard cells and macros over the placeable core, which
is the core less the keep-out and its guard. It starts at 48%. The width
follows from the capture row, which spans the core from edge to edge, and the
height from the area::

    A_placeable = (A_cells + A_macros) / 0.48
    H_core      = (A_placeable + A_guard) / W_core

``A_cells`` is the synthesized standard-cell area with every flop counted at
the area of its scan equivalent, ``A_macros`` is the macro area and
``A_guard`` is the part of the keep-out and its guard that lies inside the
core. The floorplan script evaluates the formula on the synthesized netlist,
snaps the guard outward to the site and row grid and rounds the height up to
whole rows, so the placeable core comes out slightly larger than the formula
gives.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - quantity
     - value
   * - ``A_cells``, 290,928 um2 with 4,663 flops at their scan equivalents
     - 320,324 um2
   * - ``A_macros``, 7 x 683.1 x 416.54 um + 479.78 x 397.5 um
     - 2.182 mm2
   * - ``W_core``, the capture row, 4 x 683.1 um + 3 channels of 60.26 um
     - 2,913.18 um
   * - core margin, 10 sites each side, 2 rows top and bottom
     - 4.6 um, 5.44 um
   * - keep-out side ``W/4``, die width ``W`` = ``W_core`` + 9.2 um
     - 730.60 um
   * - keep-out and guard, blocked box
     - x 2,171.66 to 2,922.38 um, y 0 to 750.72 um
   * - ``A_guard``, 746.12 x 745.28 um inside the core
     - 0.556 mm2
   * - ``H_core``, 729 rows of 2.72 um
     - 1,982.88 um
   * - die
     - 2,922.38 x 1,993.76 um
   * - core
     - 5.776 mm2
   * - placeable core
     - 5.220 mm2
   * - utilization of the placeable core, target 48%
     - 47.9%
   * - utilization of the whole core
     - 43.3%
   * - placed, synthesized cells and macros
     - 48.0% of the placeable core, 43.3% of the whole core
   * - placed, all cells with taps and repair
     - 49.8% of the placeable core, 45.0% of the whole core

Sign-off counts the whole core, keep-out included, so its figure is
48% x ``A_placeable / (A_placeable + A_guard)``, 43.3% here. The floorplan
script and the floorplan check (``scripts/check_floorplan.py``) report both
figures, and the target is 48% of the placeable core.

The keep-out is the south-east square of side ``W/4`` plus a 20 um guard on
its north and west sides. It gets a hard placement blockage and routing
blockages on met1 to met5, the power grid stops at it, and the hand-off LEF
leaves it free for the transmit synthesizer. Its rows are removed, as is the
row just above the guard, whose lower rail would cross the blockage edge.

The south-west corner is left open to placement, because the measured
insertion, not the wire length from the pin, is the limit (*cfr design
review*, A1.1). On runs L17 to L21 the placer put only tap cells there.

Macro arrangement
-----------------

Macros are placed on the manufacturing grid, and every top edge lies 0.8 um
above a multiple of 6.9 um. The capture row has channels of 60.26 um (60 um
rounded up to whole sites), the pulse row 80.04 um, and the channel west of
the delay line is 100.28 um.

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 30

   * - macro
     - instance
     - orient.
     - x0, y0 to x1, y1 (um)
   * - capture 0
     - ``u_capture.g_buffer[0].u_sram.u_macro``
     - R0
     - 4.60, 1,488.66 to 687.70, 1,905.20
   * - capture 1
     - ``u_capture.g_buffer[1].u_sram.u_macro``
     - R0
     - 747.96, 1,488.66 to 1,431.06, 1,905.20
   * - capture 2
     - ``u_capture.g_buffer[2].u_sram.u_macro``
     - R0
     - 1,491.32, 1,488.66 to 2,174.42, 1,905.20
   * - capture 3
     - ``u_capture.g_buffer[3].u_sram.u_macro``
     - R0
     - 2,234.68, 1,488.66 to 2,917.78, 1,905.20
   * - pulse table 0
     - ``u_cpg_pool.g_table[0].u_table.u_macro``
     - MX
     - 4.60, 812.46 to 687.70, 1,229.00
   * - pulse table 1
     - ``u_cpg_pool.g_table[1].u_table.u_macro``
     - MX
     - 767.74, 812.46 to 1,450.84, 1,229.00
   * - pulse table 2
     - ``u_cpg_pool.g_table[2].u_table.u_macro``
     - MX
     - 1,530.88, 812.46 to 2,213.98, 1,229.00
   * - delay line
     - ``u_delay.u_line.u_macro``
     - MX
     - 2,314.26, 810.80 to 2,794.04, 1,208.30

- North: a channel of 83.12 um under the north edge holds ``cfr_regs``, the
  bridge and the capture read mux. Below it the four capture buffers stand
  in one row, flush with the west and east core edges, so their port 1 pins
  face the register channel and their port 0 pins face the datapath.
- Pulse row: the three pulse tables stand in one row north of the keep-out
  guard, in the first three columns of the capture row, one channel above
  the guard. They are mirrored (MX), so port 0, which also takes the table
  writes, faces the band under the capture row, and port 1's data faces the
  band south of the row. Copy ``k`` serves CPG ``2k`` on port 0 and CPG
  ``2k + 1`` on port 1.
- Delay line: east of the pulse row, one channel above the guard, mirrored
  (MX) so that its write port faces the shaper in the middle band and its
  read port faces ``cfr_cancel`` south of the row. In R0 its read data ran up
  the channel west of it and overflowed at the keep-out corner (run L21). A
  strip of 123.74 um is left between it and the east edge for the ``pd_``
  pins.
- Logic: the stream runs from west to east in the band of 259.66 um between
  the pulse row and the capture row (symbol input, shaper, detector, error
  unit). The placer puts the five CPGs, ``cfr_cancel`` and ``cfr_out_fifo``
  in the band south of the pulse row, west of the keep-out guard (run L21).
- Channels: the channel west of the delay line is the only way on the east
  side between the middle band and the band south of the pulse row, and at
  60 um it overflowed from end to end (run L17). It is 100 um wide. The pulse
  row's channels are 80 um, because both neighbours' side address pins sit
  in their upper part (runs/congestion.rst).

Two pulse tables fit side by side west of the guard. Three in a row need
3 x 683.1 um plus two channels, 2,170 um, while the core holds only
2,107 um between its west edge and the channel beside the guard (*cfr design
review*, R6). At ``N_CPG`` = 5 the tables therefore stand in a row north of
the guard. With the tables R0 the logic split into two bands, and global
routing overflowed by 1,210 tracks on 992 edges (run L10). Mirrored, the
same floorplan overflowed by 810 tracks on 681 edges (run L11).

Pin sides come from the LEFs, not from the port names. On the 32x512 macro
in R0, port 0's clock, select and write enable sit low on the west edge and
its data on the south edge. Port 1's data and clock are on the north edge,
but five of its address bits sit low on the east edge and two on the south
edge near the east corner. The MX pulse tables have these sides mirrored
from north to south. Soft blockages fill the channels between neighbouring
macros, except the 200 um where the side address pins are (the bottom of an
R0 macro, the top of an MX one). The last 40 um at the channel's mouth stay
blocked too, since cells there took the tracks of the nets entering the
channel (global-route overflow fell from 57 to 15 tracks, runs L19 and L20).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 20

   * - edge
     - pins
     - count
     - layer, pitch
   * - north
     - ``clk_core`` at the centre (x 1,461.19 um, over the channel between
       capture buffers 1 and 2), ``rst_reg_n`` and ``clk_reg`` just west of
       it, the ``reg_`` port further west, and ``rst_core_n``,
       ``test_mode``, ``scan_en`` and the ``scan_`` pins east of it, from
       x 997.51 to 1,582.63 um
     - 101
     - met2, 5.52 um
   * - east
     - from one pitch above the guard northwards (y 756.50 to 941.46 um):
       ``clk_dac``, ``rst_dac_n``, ``pd_valid``, ``pd_data[0]`` to
       ``pd_data[31]``
     - 35
     - met3, 5.44 um
   * - west
     - ``sym_`` port, centred in the band between pulse table 0 and capture
       buffer 0 (y 1,293.02 to 1,418.14 um)
     - 24
     - met3, 5.44 um
   * - south
     - none
     - 0
     -

The ``sym_`` pins first sat below pulse table 0, while the placer put the
shaper in the band above it. Moving them into that band halved the global
routing overflow, from 417 to 185 tracks (run L13).

Power grid
----------

- Supply nets ``VPWR`` and ``VGND``
- met1 rails along the standard-cell rows
- met4 vertical straps, 1.6 um wide at a 27.14 um pitch, cut at the macros
- met5 horizontal straps, 1.6 um wide at a 27.2 um pitch, the chip's pitch.
  They are the block's power pins, cross each macro and drop vias onto the
  met4 sides of its power ring.

The macros' ``vccd1`` and ``vssd1`` pins join ``VPWR`` and ``VGND``. The grid
stops at the keep-out guard. Signal routing uses met1 to met4 only, and clock
nets met3 and met4. The static drop limit is 3% of the supply on each rail.
The eight SRAMs draw 5 mW each while active, 40 mW or about 22 mA at 1.8 V.
The logic's share will come from the workload run's activity on the routed
design.

Test
====

- Eight scan chains, stitched by location after the first global placement,
  with lengths within 5% of each other. In run L21 they hold 582 or 583
  flops each, 4,663 in all.
- Each chain starts with its share of the ``clk_reg`` and ``clk_dac`` flops
  and ends in ``clk_core``, with a ``dlxtn`` lockup latch at each change of
  domain. In run L21, as in L17, chain 0 holds 272 ``clk_reg`` flops and then 311
  ``clk_core``, chain 1 holds 64 ``clk_dac`` and then 519 ``clk_core``, and
  chains 2 to 7 are ``clk_core`` only, so two latches are needed.
- Every change of domain is therefore between ``clk_core`` and one of the
  smaller domains. The ``func`` constraints bound only the crossings that
  involve ``clk_core``, and the scan data pins are timed in ``func`` as well.
  In run L14 a chain hopped from ``clk_dac`` to ``clk_reg``, a pair that
  ``func`` leaves unbounded, and missed setup by 3.25 ns.
- Chains end in ``clk_core``, because a chain that ended on a ``clk_dac``
  flop missed output hold at its ``scan_out`` pin (run L13). Up to run L15
  the builder ordered the domains first and cut the chains afterwards, so
  chain 3 of that run ended on a ``clk_reg`` flop and sign-off's crossing
  check flagged ``scan_out[3]`` (*cfr design review*, A1.6). Run L16
  introduced the present order.
- No chain ends on the first stage of a synchronizer, to avoid driving a
  ``scan_out`` pin from a flop that can go metastable.
- Hold in the scan modes is repaired twice more, under the
  ``scan_capture`` constraints with the tester-clock skew: after the clock
  tree on placement parasitics, and again on the global routes in a session
  of its own (109 and 58 buffers in run L21). The ``func``
  repair cannot see these paths, and sign-off found hold misses on the
  ``clk_dac`` to ``clk_core`` crossings in the test modes, down to -1.35 ns
  at ss on 47 endpoints (run L13).
- Every scan port has a buffer of its own, which repair keeps.
- Shift runs at 25 MHz from one tester clock on all three clock pins.
  ``test_mode`` bypasses the reset synchronizers, ``scan_en`` enables all
  clock gates and deselects all SRAMs, and ``scan_en`` gets a buffer tree of
  its own.

The scan ports stand in the RTL from the start, with the outputs tied low
until the chains are stitched.

Timing as built
===============

Every figure below is from run L21 and its whole sign-off run, with the
derates, the locked uncertainty and each corner's own extraction. Paths
through the SRAMs are estimates, because their timing views are typical
only. runs/signoff.rst lists the worst path of each clock and mode.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - source
   * - setup slack at ss: ``clk_core``, ``clk_dac`` (``func``), ``clk_reg``
       (``scan_shift``)
     - +1.703, +4.691, +16.140 ns
     - sign-off
   * - hold slack, worst of three modes at ff, tt, ss
     - +0.080, +0.170, +0.351 ns
     - sign-off
   * - ``clk_core`` skew and insertion at ss, every mode
     - 0.25 ns, 2.89 ns
     - clock report, passed
   * - hold buffers in all modes (the scan-mode passes added 109 after the
       tree and 58 on the global routes)
     - 214 cells, 1,624.1 um2
     - hold report, passed
   * - hold buffers against the standard-cell area without taps and fill
     - 0.43%, against 8%
     - hold report
   * - SRAM input slew, worst at ss
     - 0.165 ns, against 0.25 ns
     - SRAM slew report, passed
   * - global routing overflow
     - 52 tracks on 50 edges, none short of tracks
     - flow
   * - detailed routing violations
     - 0
     - flow

RTL freeze
==========

The RTL is frozen at commit ``42f130f``, the commit that set ``N_CPG`` to 5. From there on an
RTL change needs a reason from a report, a review or a failing test, named in its commit
message. Coverage (90% of lines and branches) runs in CI with the testbench and the mutants.

One change has been made since. Commit ``070840c`` makes ``cfr_capture`` write the first
sample of a capture run to entry 0: the pointer's clear and the first write fell in one cycle,
and the sample went to the row that the pointer held before. The bench run
``+test=capture_start`` showed it against *cfr interface*, CAPTURE, and passes since.

Release 1.1: capture stopped by a dropped peak
==============================================

Release 1.1 adds one function for the predistortion firmware. The capture
buffers keep the samples around the first peak that the CPGs had to drop, so
that firmware can see an uncorrected peak and retune the ring targets.
``CTRL.CAPTURE_ON_DROP`` (bit 3) arms the stop, and ``STATUS.CAPTURE_TRIGGERED``
(bit 7) reports it. *cfr interface*, Stop by a dropped peak, gives the
behaviour, every meeting with a register write or a reset, and the capture
entry of the dropped peak's sample (``CAPTURE_POINTER - 987``).

Design
------

The logic sits in ``cfr_core_regs``, beside ``CAPTURE_RUN``, which it clears.
Thirteen flops are added, all on the always-enabled control leaf of
``clk_core`` and all scan flops: the two register bits, an arm flag and a
10-bit count of capture writes. The count has no reset, since it is loaded
when it is armed. ``cfr_core_regs`` takes ``sample_valid`` of the cancellation
output to count capture writes, and the ``CTRL`` and ``STATUS`` read paths return the new
bits. ``cfr_capture`` is unchanged. The stop reaches ``clk_reg`` on the
existing ``CAPTURE_RUN`` synchronizer, so there is no new crossing, port or
timing exception.

ECO
---

The block is past release, so the change is made as an ECO on the routed
database of release 1.0 (run L21), not by a new layout. ``rtl/`` and ``tb/``
stay as released, and ``make`` still rebuilds L21 from them. The change is a
set of patches in ``eco/`` (RTL, model, testbench, vectors and unit bench),
which ``make eco-source`` applies to a copy in ``build/eco/src``. The copy is
synthesized with the release's script and constraints. With the unpatched
copy this gives the release netlist byte for byte.

``eco/registers.txt`` lists the registers whose next-state cone the patch
changes: the 13 new ones, ``capture_run``, ``capture_clear`` and read-data bits
3 and 7. The fan-in cones of these 17 registers hold 246 cells in the ECO
netlist. This is the patch's synthesized cone count, and the ECO may add at
most twice as many cells (492). The stages are scripts in ``flow/`` and each
saves its database:

#. ``eco_patch.tcl`` copies the cones into the routed database (register names
   match; gates and nets are new, named ``eco1_*``), reuses a gate of the
   routed design only where its function in the routed netlist is the same,
   and sweeps the gates that the old cones leave dead.
#. ``eco_place.tcl`` places each new cell at the centre of its connections
   and legalizes it with every start cell locked.
#. ``eco_scan.tcl`` stitches each new flop into the ``clk_core`` chain segment
   in front of a neighbouring flop, and connects its clock and reset pins to
   the leaf nets of the nearest register with the same gated clock and reset.
   The tree is not rebuilt.
#. ``eco_repair.tcl`` repairs slew, capacitance, setup and hold in ``func``,
   ``scan_shift`` and ``scan_capture``, one mode a session, at all three
   corners, on the release's extraction with the new nets estimated from the
   global routes. Only new cells are added or sized.
#. ``eco_route.tcl`` routes the changed nets incrementally, repairs antennas
   and fills. The stock final step then writes the database, DEF, netlist and
   merged GDS, and ``make parasitics`` extracts each corner.

``signoff/cfr_eco1.toml`` signs the result off with the same locked limits.
Its frozen table starts from L21 and keeps ports, pins, pin order, outline,
placement and the clock tree. It names the 71 removed gates and the 13 new
clock sinks, and its goals hold ``cells_moved`` to 0 and ``cells_added`` to 492.

Release 1.1 as built
--------------------

The figures are from ECO run E1 (runs/eco1.rst) on the layout of L21.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - source
   * - cells added, of which new registers, copied gates, repair buffers,
       antenna diodes
     - 300: 13, 222, 64, 1
     - ECO report
   * - cells removed, start cells moved or resized
     - 71, 0, 0
     - ECO report, sign-off frozen check
   * - scan chains
     - 8 of 582 to 589 flops, 1.2% apart
     - floorplan check
   * - worst setup at ss, worst hold at ff, every mode
     - +1.701 ns, +0.080 ns (release 1.0: +1.702, +0.081)
     - ECO report
   * - paths into the new and changed registers, ``func``
     - setup +1.891 ns at ss, hold +0.298 ns at ff
     - ECO report
   * - hold buffers, all modes
     - 215 cells (one new), 0.43% of cell area
     - hold report

Release 1.2: the 90 MHz grade
=============================

Release 1.2 is release 1.1 at 90 MHz, for the modem variant that carries
22.5 Msym/s. Function, registers, register map and latency in cycles are those
of release 1.1, so firmware and its ``DELAY`` setting do not change. The block
is implemented again from synthesis and drops into release 1.0's slot with the
same abstract.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_dac``
     - ``clk_reg``
   * - ``func``
     - 11.111 ns
     - 11.111 ns, asynchronous
     - 50 ns
   * - ``scan_shift``, ``scan_capture``
     - 40 ns
     - 40 ns
     - 40 ns

Uncertainty, derates, the tester-clock skew of the scan modes and every port
budget stay as in release 1.0. Every crossing and the reset inputs are bounded
by one ``clk_core`` period, 11.111 ns, with ``set_false_path -hold``. The
``sym_`` inputs then leave 4.7 ns inside the block after the 0.4 ns
uncertainty, and the scan ports keep 3.333 ns in ``func``, which leaves 7.4 ns
inside. The grade's constraints are ``constraints/grade90/``, where the two
scan files are links to the release's.

Sign-off has one file of modes per grade (``signoff/cfr.grade75.toml``,
``signoff/cfr.grade90.toml``), since included files add up and none can
override another. The part that all configurations share,
``signoff/cfr.common.toml``, holds macros, crossings, scan insertion and the
allowed latches, none of which depends on the period. ``signoff/cfr_90.toml``
(run name ``cfr_90``) takes release 1.1's sources and bench
(``grade90/design.json``, every bench run with ``+period_ns=11.111``), keeps
ports, pins, pin order and outline of the routed L21 layout in its frozen
table, rebuilds the east pin order, and has the goals ``period_ns`` and
``period_clk_dac_ns`` at most 11.111.

Footprint
---------

The release floorplan script derives the core height from the netlist's area
at 48%, and one row more would move every north pin and fail the die-area goal
(review D1). The grade therefore runs the floorplan script that L21 was built
with (``build/layout/gen``) unchanged: outline, rows, keep-out, macro places,
channel blockages and every pin come from it, and nothing from the grade's
netlist. Its utilization floats and is reported beside release 1.0's 48.0%.
``scripts/check_footprint.py`` compares the grade's floorplan with L21's die,
core, rows and pins, and ``scripts/check_abstract.py`` compares the two
abstracts.

Implementation
--------------

``make grade90-layout`` synthesizes release 1.1's RTL
(``build/eco/src/rtl``) at 11.111 ns and runs release 1.0's layout stages in
``build/grade90/layout``, each stage keyed by content. The settings that the
period moves stand in ``flow/grade90/config.mk``:

- Synthesis at high effort. At medium effort the netlist met 11.111 ns with
  7% more cells, which overflowed the pulse-row channel in global routing
  (run G1).
- Placement density 0.50 as in release 1.0. The baseline on release 1.1
  (runs/grade90_baseline.rst) shows the paths that fail at 90 MHz to be
  logic-bound, with at most 0.104 ns of wire, so a denser placement would buy
  little.
- Tree skew bound 0.3 ns, half the 0.6 ns limit, and the release's inverter
  tree. The insertion budget is 3.5 ns (3.0 ns on ``clk_dac``).
- Setup repair to 0.1 ns past zero, about 1% of the period, for the
  difference between the flow's estimate and sign-off's extraction. Hold
  repair keeps its 0.1 ns margin.

A path that these cannot close may be restructured in RTL only inside its
stage, with the same registers and next-state functions (review D2). Such a
patch goes into ``grade90/speed/`` and is applied after ECO 1's to a copy of
its own in ``build/grade90/src``, so release 1.1's copy never sees it.
``make grade90-speed-proof`` proves the grade's netlist against release 1.1's
RTL register by register, and must refuse the planted wrong sign extension of
``tests/cases/grade90_wrong_sign_extension.patch``. No speed patch was needed.

Release 1.2 as built
--------------------

The figures are from layout run G2 and its whole sign-off run (runs/grade90.rst).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - source
   * - synthesized cells, placed cells
     - 29,562; 37,665
     - sign-off
   * - utilization of the placeable core, synthesized / placed
     - 48.0% / 49.8% (release 1.0: 48.0% / 49.7%)
     - floorplan check
   * - worst setup at ss, worst hold at ff, every mode
     - +1.119 ns, +0.088 ns
     - sign-off
   * - clock tree at ss, ``clk_core`` skew / insertion
     - 0.259 / 2.977 ns
     - clock report
   * - hold buffers, all modes
     - 258 cells, 0.53% of cell area
     - hold report
   * - power at the bench workload, static drop
     - 102.2 mW, 0.048% (release 1.1 at 75 MHz: 92.7 mW, 0.044%)
     - sign-off
   * - global-route overflow before detailed routing
     - 36 tracks on 33 edges, all with free tracks
     - flow log

The grade met 11.111 ns on its second layout run, so the D4 fallback was not used, and no speed
patch or ECO stage was needed. Sign-off stays open on one gate-level run of the locked bench,
review item D5, which release 1.1 shares. Release 1.3 fixes D5, so release
1.2 is superseded and was never signed off.

Release 1.3: port-0 writes kept through a core reset
=====================================================

Release 1.3 removes erratum D5 of release 1.1 from both grades. ``cfr_capture``
takes a capture write at one ``clk_core`` edge and performs it at the next
through the registered select ``write_select``, which the core reset cleared
asynchronously. A core reset that fell between the edge that ends the stop
cycle ``S`` and the next edge therefore lost entry ``P - 1``, and any capture
write taken just before a core reset was lost the same way. Function,
registers, latency, pins and outline are unchanged. *cfr interface*,
rst_core_n alone, states the rule that the design keeps: the fall never
changes a pulse-table or capture write port before the next ``clk_core`` edge,
a write taken before the fall is performed to its own entry, and one taken at
the edge that meets the fall is performed to its own entry or dropped.

Design
------

Taking the reset off the select alone is not enough (review E1). ``pointer``,
``CAPTURE_RUN`` and ``ENABLE`` are cleared through other branches of the reset
tree, so a take that the fall disturbs can load a select of 1 with a row from
the cleared pointer, or a mix of two rows, and write the sample into another
entry. A take that the fall disturbs is therefore cancelled before the next
edge:

- The late reset flag ``rst_core_late_n`` is one flop on the always-enabled
  control leaf that samples the core reset synchronizer's second flop, ahead
  of the test bypass and the reset tree, so it falls at the first edge after
  the reset's fall and before any clear of the tree can act. In test mode the flag is replaced by the
  reset pin, as every other clear is, so scan shift and capture are unchanged.
- Each capture macro's port-0 enable is its select gated by the flag. The
  select has no reset, so the pending write reaches the macro at the first
  edge after the fall, and a take disturbed at that edge is gated off before
  the next one, on an ordinary timed path.
- Pulse-table writes go through a registered stage of select, address and
  data (``table_write_pending``, ``table_write_address``,
  ``table_write_data`` in ``cfr_cpg_pool``) without a reset, loaded from the
  bridge's local copy, which has none either. The stage's enable is gated by
  the flag. A table write reaches the macros one edge after its decode, which
  the acknowledge bound absorbs, and no generator reads while the stage
  writes (*cfr design review*, Review of release 1.3).
- The delay line is not changed. Its write address is cleared and it is
  written in every cycle, so a core reset rewrites rows, but its samples are
  unused until it is refilled, and the specification no longer lists its
  rows among what a reset keeps (review E4).

The scheme holds only if the flag sees the fall no later than any cleared
flop can disturb a gated stage. At every corner, the latest arrival of the
fall at the flag's D pin plus its setup and the stage flop's hold must come
before the earliest change that the fall causes at the D pin of a stage flop,
through a clear and the logic behind it, with the clock arrivals at both
flops taken into account. The flag's gate must also reach every port-0 enable
before the next edge with the macro's setup to spare.
``scripts/reset_order.py`` measures both on each routed layout that has the
flag (``make reset-order``, which ``make own-checks-eco2`` and
``make own-checks-grade90`` run), and fails on its planted late flag
(``make reset-order-self-test``).

Sources
-------

The RTL, model and testbench changes are patches in ``eco2/``, which
``make eco2-source`` applies after ``eco/`` to a copy of release 1.1's copy in
``build/eco2/src``. Release 1.1's copy never sees them. The bench's design
file already holds twelve runs, the most that sign-off takes, so release
1.3's bench extends ``+test=reset_core`` after its locked part (review E3).
The extension places the fall of ``rst_core_n`` a quarter and three quarters
into each ``clk_core`` cycle from ``S - 1`` to ``S + 2``, one stop for each
placement, once in a capture run with no stop, and in a pulse-table write's
decode cycle and the cycle after it. After each reset it reads the entries
that the placement can change, with one full readback for the sweep, and
compares them, and the output stream after the table write is repeated,
with the model. Zero-delay simulation cannot show the race at the edge, so
the ordering check covers that on the layouts.

ECO 2 on the 75 MHz grade
-------------------------

Release 1.1 is the signed-off database E1, so the 75 MHz fix is a functional
ECO on E1 in the manner of ECO 1 (run E2, ``make eco2-layout``). The cones of
the changed registers and of the changed macro input pins are synthesized
from the patched RTL, copied into E1, placed beside their loads, stitched
into the chains so that the eight stay within 5%, hold-repaired in all three
modes and routed incrementally, with no start cell moved.
``signoff/cfr_eco2.toml`` (run name ``cfr_eco2``) includes the locked limits
and the 75 MHz modes. Its frozen table starts from E1's routed DEF and keeps
ports, pins, pin order, outline, placement and the clock tree, with each new
clock sink and each removed cell named. Its goals bound the cells added, at
most twice the patch's synthesized cone count with antenna diodes counted,
and the cells removed, which lie only in the replaced cones. Rerouted nets
are reported and not bounded, since the router moves neighbouring wires
(review E2).

The 90 MHz grade
----------------

Release 1.2 was not signed off, so the grade is not patched. Its flow takes
release 1.3's sources (``build/eco2/src/rtl``) and runs again from synthesis
in L21's footprint with the grade's own settings (run G3). The footprint
check, the register-by-register proof against release 1.3's RTL with its
planted fault, the own checks, the ordering check and the views are those of
release 1.2. ``signoff/cfr_90.toml`` judges the grade with release 1.3's
testbench, and D5's pending row is gone. Release 1.2's commit stays as
recorded, not signed off.

Release 1.3 as built
--------------------

The figures are from ECO run E2 (runs/eco2.rst) and layout run G3 (runs/grade90.rst), each with
its whole sign-off run and own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - E2, 75 MHz
     - G3, 90 MHz
     - source
   * - synthesized cone count; cells added, removed, moved
     - 144; 269, 101, 0 (bounds 288, 101, 0)
     - not an ECO
     - sign-off goals
   * - synthesized cells, utilization of the placeable core
     - 28,808; E1's floorplan
     - 30,578; 48.1% / 49.9% placed
     - sign-off, floorplan check
   * - worst setup at ss, worst hold at ff, every mode
     - +1.680 ns, +0.079 ns
     - +0.978 ns, +0.080 ns
     - sign-off
   * - late reset flag ordering margin at ss / tt / ff
     - +1.261 / +0.660 / +0.444 ns
     - +1.869 / +0.997 / +0.620 ns
     - ordering check
   * - flag to the macros' port-0 pins, worst setup slack
     - +5.086 ns at ss
     - +4.446 ns at ss
     - ordering check
   * - scan chains
     - 8 of 582 to 612 flops, 4.9% apart
     - 8 of 589 to 590 flops
     - scan shift
   * - hold buffers, all modes
     - 222, 0.43% of cell area
     - 315, 0.52%
     - hold report
   * - power at the bench workload
     - 92.97 mW
     - 102.0 mW
     - sign-off

A first layout of the grade with the flag on the reset tree (G3b) missed the ordering margin by
0.085 ns at tt, since repair had hung the flag's D pin two buffers below a branch that clears the
capture pointer. The flag therefore samples the synchronizer's second flop, ahead of the test
bypass and the tree, in both grades.

Release 1.4: revision register and spare cells
==============================================

Release 1.4 folds ECO 1 and ECO 2 into one implementation of each grade,
adds a revision register that firmware can read, and places spare cells, so
that a small later fix can be made in metal. Both grades are synthesized
from one source set and laid out in L21's footprint. Function, latency, pins,
outline and abstract are otherwise release 1.3's.

Revision register
-----------------

``REVISION`` at 0x00B (*cfr interface*, REVISION) reads ``GRADE``, ``BASE``
and ``METAL``. Each of the 24 bits is the net from one output of its own tie
cell (``cfr_tie``, which wraps the kit's ``conb_1`` with both a high and a low
output) to the read multiplexer in ``cfr_regs``, so a bit is changed by moving
one connection in metal. ``GRADE`` comes from the define ``CFR_GRADE`` in each
grade's design file, since both grades share the sources and a later
metal-only change on one grade must not give ``METAL`` two meanings (review
F2). Synthesis keeps the 24 cells and their nets, and the floorplan step marks
them before it splits tie cells by load, so that each bit keeps its own cell
through every stage. ``scripts/check_revision_ties.py`` confirms on each
netlist that every bit sits on the expected output of its own tie cell and
reaches its ``reg_rdata`` flop.

Sources
-------

The patches in ``r14/`` are applied after ``eco2/`` to a copy of release 1.3's
copy in ``build/r14/src`` (``make r14-source``): the register, the tie
wrapper, the model, the unit benches and the testbench's checks of
``REVISION``. The bench takes the expected ``GRADE`` and ``METAL`` from the
defines of the design file and fails when the grade does not match the
``clk_core`` period. ``r14/design.json`` is the 75 MHz grade and
``r14/design_90.json`` the 90 MHz grade. A metal-only change keeps the RTL
equal to the silicon the same way: the trial's one-line patch in
``r14_metal/`` moves ``METAL`` bit 0 to the high output in a copy of its own,
``r14_metal/design.json`` expects ``METAL`` = 1, and its synthesis is the
netlist that sign-off compares with the changed layout (review F1).

Spare cells
-----------

A fix that can be made in metal needs cells that are already placed. The
pool holds the cell types that ECO 1 and ECO 2 added, scan flops with reset,
two-input NAND and NOR, AOI and OAI, inverters, a multiplexer and buffers of
two strengths, plus antenna diodes, since a metal-only change cannot add one.
Each group has one tie cell whose low output holds every input of the group,
the flops' clock, data, scan and reset pins included. Outputs stay open. The
groups are created after global placement and before legalization, named
``spare_*``, and kept from removal, sizing and buffering by every later
repair. The flops are left free of that mark, because the tree builder stops
on a marked flop, and no later step touches them, since their pins are tied.
Spare flops are not scan cells: the chain stitcher, the floorplan check and
the clock report skip ``spare_*`` and instead confirm that every input of
every spare is tied (review F3).

The pool is sized by reach and by area. Every functional register and every
macro port-0 pin must lie within 200 um of a group that holds every type, and
the spares may take at most 2% of the standard-cell area. The groups are
sited over the placed registers and port-0 pins, not over the empty
south-west, for a radius of 170 um, which leaves 30 um for legalization.
Logic lies in three bands and the register channel, so a cover at that
radius takes 38 to 39 groups on the release 1.4 layouts, not the 18 that a
compact spread would need. A group of 16 cells (two scan flops, two each of
NAND2, NOR2 and inverters, one each of AOI, OAI, mux, ``buf_2`` and
``buf_4``, two diodes and the tie, 127.6 um2) then keeps the pool near 1.3% of
the standard-cell area, under the 2% cap with room for the legalizer's
padding. A register within reach of two groups can take four flops and 22
gates, which serves a fix of a few flops and a few tens of gates. A fix the
size of ECO 1 (13 flops and 222 gates) or ECO 2 (47 flops) would not fit within
reach of any point, so such a fix still needs new base layers (review F4). The spare report (``scripts/spare_report.py``) gives, on each
layout, the count by type, the area against the cap, the largest distance
from a register and from a port-0 pin to each type, and what a point within
reach of two groups can take.

Layout
------

Both grades run from synthesis in L21's footprint, with the flow, hooks and
settings of their grade (``flow/r14/config.mk``, ``flow/r14/config_90.mk``)
and the floorplan script of L21 as it stands. Global-route overflow was found
in three places on G3 and on the first release 1.4 layouts, and each was
traced on the congestion report to the cells or nets behind it
(runs/r14.rst):

- The open middle of the pulse-row channels held the generators' address and
  tap logic, which the placer puts between the generators south of the row
  and the port-0 pins north of it (review A1.3). Blocking placement there
  leaves the channels to wires.
- The passage under the third pulse table, between the keep-out and the
  table, is the only way from the delay line and its channel to the south
  band. The placer filled the dead-end strip between the keep-out and the
  delay line with logic whose nets all crossed that passage. Placement is
  blocked in the strip and at the passage.
- The register channel under the north pins holds the register port, the
  bridge and the capture read multiplexer, whose four read buses meet there.
  A site of padding each side of every cell in the channel leaves it more
  free horizontal tracks.

Port reassignment and moving the port-0 generators north of the pulse row
(review F5) were not needed, since the channel blockages removed the
overflow that the detours caused.

Release 1.4 as built
--------------------

The figures are from layout runs R5 and R6 and the metal trial M1 (runs/r14.rst), each with its
whole sign-off run and own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - R5, 75 MHz
     - R6, 90 MHz
     - source
   * - synthesized cells
     - 29,061
     - 30,416
     - sign-off
   * - utilization of the placeable core, synthesized / placed
     - 48.0% / 50.0%
     - 48.1% / 50.1%
     - floorplan check
   * - spare groups, cells, share of the standard-cell area
     - 38, 608, 1.28%
     - 39, 624, 1.27%
     - spare report
   * - worst setup at ss, worst hold at ff, every mode
     - +1.531 ns, +0.085 ns
     - +0.558 ns, +0.088 ns
     - sign-off
   * - late reset flag ordering margin at ss / tt / ff
     - +1.717 / +0.890 / +0.551 ns
     - +2.069 / +1.126 / +0.713 ns
     - ordering check
   * - hold buffers, all modes
     - 219, 0.45%
     - 412, 0.75%
     - hold report
   * - global-route overflow, after the scan-mode hold repair
     - 32 tracks
     - 39 tracks
     - global route
   * - metal trial on R5: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 1
     - no trial
     - sign-off of ``cfr_r14_metal``

Release 1.5: the compact derivative
===================================

Release 1.5 is ``cfr_compact``, release 1.4's 75 MHz block in a slot of at
most 2,300 by 2,000 um beside a smaller transmit synthesizer. Function,
latency, throughput, constraints, port names and edges, the eight macros,
the spare pool and the power grid's rules are release 1.4's. Releases 1.0 to
1.4 are built and signed off as before, and release 1.4 stays the full-size
block. The floorplan below was derived from the data flow and the macros' pin
sides before the first placement and then adjusted on the congestion map
(runs/compact.rst).

Sources
-------

The patches in ``compact/`` are applied after ``r14/`` to a copy of release
1.4's copy in ``build/compact/src`` (``make compact-source``). They set
``BASE`` to 0x15 in ``cfr_revision``, in the testbench's expected
``REVISION`` (0x004B_1500 at 75 MHz with ``METAL`` 0), in the model and in the
model's and bridge bench's expected values. ``compact/design.json`` is the
derivative's design file. Earlier copies are not touched.

Slot, keep-out and utilization
------------------------------

The die takes the whole slot on the row and site grid, 2,300.00 by
1,999.20 um (4,598,160 um2). The keep-out holds the transmit synthesizer, whose
size does not follow the CFR's outline, so it stays release 1.0's square of
730.595 um (a quarter of 2,922.38 um) in the south-east corner with the 20 um
guard on its north and west sides (review H3). One parameter file,
``flow/compact/keepout.json``, gives it to the floorplan generator, which
places the hard placement blockage, the met1 to met5 obstructions and the trimmed
rows from it; the power grid stops at the obstructions; the abstract step checks
the obstructions against the parameter; and the floorplan check reads the
same file. A quarter of the derivative's width would be 575 um and would leave
about 0.2 mm2 of the synthesizer open, which the check's bad case shows.

Counted as release 1.0 counts it, the standard cells with scan flops
(0.323 mm2) and the macros (2.182 mm2) fill 62.6% of the placeable core
(3.99 mm2, the core less the keep-out and guard), and 55.0% of the whole core.
This follows from the slot and is reported, not held to 48%.

Arrangement
-----------

A 2 KB macro in R0 has port 0's data on its south edge with its clock, select
and write enable low on its west edge, and port 1's data and clock on its
north edge with five address bits low on its east edge and two on its south
edge near the east corner. Four capture buffers in one row would need 2,912 um,
and three tables with the delay line need a full row above the keep-out, so
the release 1.0 arrangement does not shrink. The derivative stacks three
rows (figure in runs/compact.rst):

- South, west of the guard: tables 0 and 1, both MX (review H1). Port 0 with
  the table writes, addresses and selects faces north, where the generators 0
  to 3 and the table write stage sit, so only the two port-1 read registers sit
  in the 41 um band south of them. West of the guard the core leaves 1,544.7 um,
  so the two table channels are 89.2 um each.
- Row M, 812 um up: table 2 (R0, port 0 facing generator 4 in the datapath band
  below it) 60 um in from the west edge, the fourth capture buffer (R0), and the
  delay line (MX) flush east over the guard, its read port facing the
  cancellation and FIFO in the 198 um strip between it and the guard, next to
  the ``pd_`` pins.
- Row N, under a 130 um register channel: capture buffers 0 to 2 (R0), port 1
  facing the register channel and port 0 facing the band between rows M and N.

The datapath band between the south tables and row M is 349 um tall and holds
the generators, error unit and detector; the band between rows M and N holds
the configuration registers and the shaper next to them, and the capture write
path to the three buffers above it.

Channels and crossings
----------------------

Each channel is sized from the nets that cross it, at about 2.5 vertical
tracks per micron after the router's 20% derate (met2 at 0.46 um, met4 at
0.92 um less the straps):

.. list-table::
   :header-rows: 1

   * - channel
     - nets that cross it
     - width
   * - table 0 to table 1, table 1 to the guard
     - 32 read data, 9 address, select and clock of a port 1, and the read
       band's scan and reset: about 45
     - 89.2 um each
   * - row N, capture 0 to capture 1
     - capture 0's read address and select (10), capture 1's write address,
       select, write enable and clock (12), clk_core's trunk, the scan and
       test nets: about 45
     - 60.3 um
   * - row N, capture 1 to capture 2
     - the bridge to the configuration registers (79), capture 3's read data
       and address (42), capture 1 and 2's address and select pins (22),
       resets and clk_reg: about 150
     - 181.2 um
   * - row M, table 2 to capture 3
     - the shaper and detector to the error unit and generators (about 240),
       configuration of generator 4
     - 269.1 um, cells allowed
   * - row M, capture 3 to the delay line
     - capture 3's port-0 address and select, the delay line's write port (45)
     - 115.5 um
   * - register channel
     - 80 register pins, three capture read ports (96 data, 30 address and
       select), the read multiplexer
     - 130.0 um band

The register pins stand over the wide channel of row N, so the bridge's nets
to the configuration registers take that channel and the narrow one keeps to
the macros' own pins. Channels up to 200 um carry wires only, outside the
200 um address zone at the end of each macro where the side address pins are
(the top of a channel beside an MX macro, the bottom beside an R0 one) and
the 40 um mouth. The first layouts overflowed by one or two tracks only along
macro edges and at macro corners, where the macro rings and pins leave fewer
tracks, so cells are also kept off a 16 um ring around every macro, a 30 um
square around every macro corner and the north mouths of the row N channels
(runs/compact.rst).

Three steps of the derivative's flow follow from its first layouts. The spares
for the port-0 pins on the west core edge, which lie 140 to 190 um from the
nearest row, are put back where they were packed after legalization, inside
the rings. The clk_dac paths are repaired for hold once more before detailed
routing with 0.25 ns more uncertainty, since sign-off's mean-arrival reference
for the ``pd_`` outputs differs from the flow's by up to 0.16 ns at ff. Every
net is then routed again globally, and where an edge is still over, the cells
beside it are padded and legalized again, up to three times; the stage stops
if overflow is left.

Pins and clock reach
--------------------

The ``sym_`` pins are on the west edge, centred on the datapath band. The
``pd_`` pins, ``clk_dac`` and ``rst_dac_n`` are on the east edge in release
1.0's order and at release 1.0's heights above the south edge (doc/east_pins.txt,
756.5 to 941.5 um), which the unchanged keep-out allows (review H4). The
register port, ``clk_reg`` and ``rst_reg_n`` are on the north edge over row N's
wide channel, and ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en`` and the
scan ports west of them.

``clk_core`` enters the north edge at the point whose longest Manhattan reach
to the far sink corners is least (review H2): the south-west and south-east
corners of the table band and the east end of the strip over the guard are
all 2.77 mm away at x = 777.2 um. The plan's budget scales the trunk's 1.5 ns
for 2.7 mm to 1.54 ns, which with 0.3 ns at the pin, 0.5 ns through the gate and
0.8 ns in the leaves gives 3.14 ns at ss against the 3.5 ns limit. The clock
report measures it on the layout.

Checks
------

The floorplan check (``make check-floorplan-compact``) reads the keep-out from
its parameter, lists every pin by edge and order, holds the east pins to
doc/east_pins.txt, reports the utilization and holds the macros to the generic
rules (R0 or MX, grid, 60 um channels, top edges on the 6.9 um pitch, a tapped
band of 14 um or more at a core edge) in place of release 1.0's arrangement.
Its bad cases (``make check-floorplan-compact-bad``) must each fail: a
quarter-width keep-out, a reversed ``pd_data`` bus, intruders in the keep-out
and faulty macros. The footprint comparison with L21 is dropped, since a new
outline cannot pass it (review H4). The revision tie check expects ``BASE``
0x15, and ``make compact-metal-check`` runs the metal trial's stage on the
derivative's routed layout, since its 24 ties are placed anew.

Release 1.5.1: reset tests and a bounded sign-off
=================================================

Release 1.5.1 is releases 1.4 and 1.5 with more testbench runs, and their
RTL, layouts and ``REVISION`` do not change. The bench of the four reset runs
(``r151/30-tb.patch``, applied after ``r14/``) places each reset in every
cycle of each transfer between clocks, at two phases where the reset is
asynchronous to the receiving clock, and ``+test=reset_all`` ends with the
resets in test mode (*cfr interface*, Resets in each cycle of a crossing, and
Resets in test mode). The sign-off design files already hold twelve runs, the
most the command takes, so the new parts extend the reset runs. Each adds at
most about 0.9 ms of simulated time, so that the gate-level runs, which
repeat every run eight times per configuration, add a few minutes.

``make signoff`` runs its jobs from a table of their recorded peak memory and
time (mk/signoff_jobs.txt). A job starts only while the recorded peaks of the
running jobs leave a fifth of the memory free, 37.8 of 47.2 GiB. Whole
sign-off runs peak at 11.5 to 18.7 GiB, so at most two run side by side, with
a view build (6 GiB) or own checks (3 GiB) beside them where they fit. The
view builds of the full-size releases form one chain, since each reuses the
sources and layouts of the one before. The sign-off runs, about 320 minutes
of work, bound the whole at about 180 minutes.

Release 1.6: routing margin on the full-size block
==================================================

Release 1.6 lays out release 1.4's function again at both grades in L21's
footprint, with the register channel under the north pins sized from its
nets, and qualifies spare gates in metal. Die, core, row grid, pins, keep-out
and abstract are L21's. The capture row moves south, and the pulse row, the
delay line and the 61.86 um strip under them stay. ``REVISION`` reads
``BASE`` 0x16: the patches in ``r16/`` are applied after release 1.4's to a
copy of its own in ``build/r16/src`` and change only that value in the RTL,
the model, the bench and the unit tests.

Register channel
----------------

Between the guard's top (750.60 um) and the core's top (1,988.32 um), less
the pulse row and the capture row (416.54 um each), 404.64 um remain for the
register channel (83.12 um in L21), the middle band (259.66 um) and the strip. A count of met1 and
met3 tracks says that release 1.4 should not have overflowed in the channel
(review J1), so the supply is taken from the global router itself. Each gcell
of a routed database holds the router's capacity and usage per layer
(``flow/r16/gcell_dump.tcl``). Routed once more with every net left out, the
usage is what the rails, the via stacks to the met4 straps, the pins and the
router's 20% derate take, and capacity less that usage is the supply for
signal wires. The demand at a vertical line is the number of edges of each
net's rectilinear spanning tree that cross it, for every net with a pin in
the band; pins beyond the band enter through the nearest gap between the
macros. This count matched the router's own use of the line within 3% at
every line of the channel on R5 (``scripts/channel_model.py``).

The model was checked against release 1.4's two layouts after the scan-mode
hold repair (``make r16-channel-derivation``):

.. list-table::
   :header-rows: 1

   * - layout, band
     - height
     - worst line
     - supply
     - demand
     - router's use
     - overflow predicted / recorded
   * - R5, register channel
     - 83.12 um (30.56 rows)
     - x = 1,338.6 um
     - 191 (6.25 a row)
     - 204
     - 197
     - 35 / 32
   * - R6, register channel
     - 83.12 um
     - x = 1,304.1 um
     - 195 (6.38 a row)
     - 207
     - 204
     - 48 / 39
   * - R5, middle band
     - 259.66 um (95.46 rows)
     - x = 1,255.8 um
     - 575 (6.02 a row)
     - 429
     - 414
     - 0 / 0
   * - R6, middle band
     - 259.66 um
     - x = 752.1 um
     - 569 (5.96 a row)
     - 440
     - 419
     - 0 / 0

Every overflowed edge on both layouts is horizontal (met1 and met3), so the
channel's height is what helps. With a tenth of the tracks free at every
line of both layouts, the channel needs 37 whole rows (R5's line at
x = 1,338.6 um sets it: 204 / (0.9 x 6.25) = 36.3). The capture row's top edge
keeps L21's 6.9 um pitch and goes to 1,884.50 um, 20.70 um south, so the
channel is 103.82 um and the band 238.96 um (``flow/r16/channel.json``). At
those heights the model leaves the channel 85% and 86% used and the band 81%
and 84% used on R5 and R6, so both bands keep their tenth and the read
multiplexer stays as it is. The capture row's bottom edge, at 1,467.96 um,
stays above the ``sym_`` pins on the west edge.

What the layouts added
----------------------

The first layouts (runs/r16.rst, T1) had no overflow in the channel and one
track over at four to seven gcell edges elsewhere. Each place was read on the
congestion map, and each fix follows a cause:

- The band's rows next to the macros' pin edges, where the capture and
  pulse-table write buses run along the band (review J2), were full while
  its middle was half used. A lower placement density or soft blockages
  along those edges pushed the pool sum out of the band, and the channel
  between tables 1 and 2 then overflowed by hundreds of tracks (T2, T4,
  T11): the band cannot give up placement area. Padding at legalization
  leaves global placement as it is: one site on each side of every band and
  channel cell, three within 13.8 um of a pin edge. Spare groups are not
  padded, so that they keep their reach.
- Cells at the south mouths of the pulse-row channels took the vertical
  tracks of the nets entering them. Placement is blocked 20 um deep there.
- The channel between tables 1 and 2 carries most nets between the middle
  and south bands and used 93% of its vertical tracks on R6 and up to 99% on
  the first runs. It carries only wires, so its rows are cut, which takes the
  via stacks from the rails to the met4 straps with them and raises its
  supply from 162 to 189 tracks. Keeping rows in its address zone for spares
  gave it 50 edges over again (Y1). The other pulse-row channels used half
  their tracks or less and keep their rows, where repair buffers the nets
  that cross the row in the west: with those rows cut too, such nets ran
  1.5 mm with 0.85 ns of slew (K7E, K11).
- The strip under the delay line used 96 to 100% of its tracks at the
  keep-out's north-west corner on R5, R6 and the first runs. Its blocked
  parts lose their rows and rails, which gives a quarter more met1 tracks,
  except under the delay line's read data pins: with no row there, their
  wires to the south band carried up to 106 fF against the 27.56 fF limit
  (N6, K5).
- Repair put buffers on the last sites beside the guard's west edge, where
  their met1 pin shapes lay within spacing of the keep-out's obstruction and
  detailed routing left one or two markers (N3). After detailed routing such
  a cell moves west to the nearest free span of its row and its nets are
  routed again; the stage stops if a marker is left.
- Nets to table 0's west-edge pins through the 4.6 um margin came out of
  detailed routing up to 2.4 mm long, with 1.7 ns of slew at ss (N6). After
  detailed routing a routed repair extracts, buffers and routes again with
  the placement repair's slew and capacitance margins; the electrical check
  of sign-off is the judge.
- Timing repair in placement left ``scan_en`` driving two flops beside the
  buffer it had put there (K7E), which sign-off refuses. Before the clock
  tree, an input port that drives logic gets a buffer of its own.

With these, one track is left over at ten gcell edges on the 75 MHz grade
and at one on the 90 MHz grade: where the band meets the pulse row above
table 1, and on the 75 MHz grade at three edges in the register channel's
lowest rows above capture buffer 1's east end, where the nets of the channel
between buffers 1 and 2 turn. Corner squares, wider pin-edge padding, rows
cut in the capture channels or at the keep-out's edge moved the residue
without removing it (N4, N5, V, X), since the router ends once every
overflowed edge still has free tracks and any change before placement moves
the whole placement. The zero target is a listed miss
(``signoff/pending``): the stage before detailed routing stops on more edges
than the grade lists, and detailed routing clears the rest.

Spares
------

The plan asks for every functional register and macro port-0 pin within
190 um of a group with each type. ``scripts/spare_plan.py`` places the
port-0 pins from the macro LEF and finds the nearest row sites outside the
macros' 2 um halo. The ``addr0[8]`` pins of capture buffer 0 and pulse
table 0 lie on the core's west edge, 184.5 um from their macro's end, and at
best one cell of each type fits within 191.7 um and 191.3 um of them, so
190 um cannot be met for those two pins in this footprint. The groups are
sited for a radius of 160 um, which keeps release 1.4's 30 um for
legalization, hold release 1.4's content, since the 2% cap does not bind,
and are not padded, so that they stay packed (40 and 41 groups, 1.30% and
1.33%). Every register is within 172 um. Table 2's ``addr0[8]``, on the side
that faces the channel whose rows are cut, is 205 and 217 um from a spare of
each type, and the two west-edge pins 192 to 202 um. The routing margin was
put first, and the reach stands in ``signoff/pending``.

Metal trial
-----------

The trial KM starts from the routed 75 MHz database. ``METAL`` bit 0
moves from the low to the high output of its own tie cell as in M1, so the
revision tie check keeps its one-tie-per-bit rule (review J3). One bit of a
capture buffer's read data, between its read register and the read
multiplexer, is routed through two inverters of the nearest spare group,
whose inputs are taken off the group's tie (``flow/r16/metal_eco.tcl``,
``flow/r16/metal_trial.txt``). No cell is added, removed, moved or resized,
antenna faults are mended by layer changes or spare diodes, and the
function is unchanged, so ``r16_metal/`` states only ``METAL`` = 1. The spare
tie checks take the trial's list and accept exactly the listed spares off
their ties, and fail on a list that names a spare left on its tie in place of
one used (review J4, ``make check-spares-used-bad``). A later fix that uses a
spare flop adds a clock sink: its configuration lists that flop under the
``[frozen]`` table's ``except`` with its reason, and the clock report gives
skew and insertion with it.

Sign-off and release
--------------------

``signoff/cfr_r16.toml`` and ``signoff/cfr_r16_90.toml`` include the locked
limits and the grade's modes, keep ports, pins, pin order and outline against
the routed L21 DEF and rebuild the east pins equal to doc/east_pins.txt.
``signoff/cfr_r16_metal.toml`` keeps ports, pins, pin order, outline,
placement, clock tree and base layers against the 75 MHz layout, with goals
of no cell added, removed or moved. Every own check of release 1.4 runs on
both layouts and the trial, with the footprint compared before the rows are
cut around the macros and the spare report at 190 um. ``make signoff`` runs
eleven configurations from the job table (mk/signoff_jobs.txt). Peaks are now
measured with shared pages counted once; release 1.6's whole runs peaked at
16.1 to 18.7 GiB so, within 1% of the resident sum, so two of the largest
fill 37.2 of the 37.8 GiB budget and no view build starts beside them. The sign-off
runs of releases 1.0 to 1.3 were measured the same way; the other
earlier jobs keep release 1.5.1's resident sums until the release run
measures them again. From the recorded peaks and times the whole is estimated at 224
minutes (``make signoff-estimate``).

Macro clock gating (set aside)
==============================

Gating the clock of every macro port but the delay line's, open only in the
cycles that use the port, was planned as release 1.5 and set aside after its
review (*cfr design review*, Review of macro clock gating (set aside)). The
macro Liberty charges every clock edge alike, selected or not, so sign-off's
figure would show a saving of about 10 mW (review G1) that silicon may not
give, while the standard cells' own share is about 1 mW. The change comes
back only with a deselected-edge energy for these macros.
