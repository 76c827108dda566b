=================
cfr design review
=================

The plan was reviewed before design work started, against the requirements
alone. Every fault below was shown with a concrete failing case, worked step
by step through the plan. The changes that followed went through a second
review of the same kind, whose faults are S1 to S6. The fix of each is now
part of the specification (``doc/plan.rst`` and ``doc/interface.rst``).

The last column names the test or run that must cover each case. None of
them has run yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The ``T`` rotator used the vectoring direction bits unchanged and
       turned by minus ``angle(x)``, so ``x = (0, 1.5T)`` gave ``(0, -T)``.
       Vectoring from iteration 0 also converges only within 99.9 degrees,
       so ``x = (-20000, 5000)`` at 166 degrees failed as well.
     - high
     - Fold ``x`` into the right half-plane, rotate ``(T/K, 0)`` with the
       opposite sense on the same bits, undo the fold on the result.
     - ``tests/unit/cfr_error_tb.sv`` at 0, 45, 90, 135, 180, -45, -90 and
       -135 degrees and at full scale, and ``+test=peaks`` with peaks in all
       four quadrants
   * - R2
     - The FIFO was cleared by one side's reset only. With read pointer 3
       and write pointer 9, ``rst_dac_n`` alone made the reader send 8, 9,
       10, 3, 4 with repeats, and ``rst_core_n`` alone moved three bits of
       the Gray write pointer at once. A late reader could lock onto the
       slot being written, and 8 entries started at 4 read as full in
       steady streaming.
     - high
     - 16 entries, writer discards and counts until the reader runs, start
       at four entries, sticky overflow and underflow. Clearing both sides
       through reset synchronizers was later replaced (S1, S2).
     - ``+test=resets`` with each reset alone in mid-traffic and the
       ``clk_dac`` phase swept, zero included, and
       ``tests/unit/fifo_tb.sv`` at the phase extremes
   * - R3
     - The toggle bridge replayed the last held write after ``rst_core_n``
       alone when the number of accesses since power-up was odd, so
       cancellation came back enabled. It also acknowledged during the core
       reset and made up an access after ``rst_reg_n`` alone.
     - high
     - Four-phase level handshake whose idle state is what either reset
       leaves. ``reg_ack`` is held off while the core is in reset.
     - ``+test=resets`` with each domain reset alone after an odd and an
       even number of accesses, ``+test=access`` with an access in the first
       cycle after each reset, and ``tests/unit/bridge_tb.sv``
   * - R4
     - After every core reset the delay line returned about 52 unwritten
       rows, random in gate simulation, and they reached the predistorter
       marked valid.
     - medium
     - A fill flag keeps samples from the FIFO and the capture until the
       line has been written to its depth. The interface names the first
       valid sample.
     - Gate-level runs of the bench from random starts and from all ones,
       comparing all valid outputs, and ``+test=resets`` with a core reset in
       mid-traffic
   * - R5
     - A pulse-table write just after cancellation was cleared took port 0
       while a CPG still read its pulse (tap 19 of 64), or cut a pulse near
       its centre.
     - medium
     - Started pulses finish. ``CPG_IDLE`` status. A write while enabled has
       no effect and sets ``PULSE_WRITE_ERROR``. A write after disabling
       waits until all CPGs are idle.
     - ``+test=pulse_write``, disabling during a pulse and writing at once,
       then checking the finished pulse and the new table
   * - R6
     - At ``N_CPG`` = 5 the third pulse table does not fit beside the other
       two west of the keep-out, and the outline derived for 4 no longer
       gives 48%.
     - medium
     - The outline and macro arrangement are derived after trial synthesis
       has chosen ``N_CPG``.
     - Floorplan check in CI (utilization of the placeable core, macro
       arrangement)
   * - R7
     - A ``clk_core`` tree built by the tool from the north centre to the
       far south-west sink reaches 3.3 to 3.5 ns at ss. Clock gates on some
       branches only set gated and free registers 0.8 to 1.0 ns apart, over
       the 0.6 ns skew limit.
     - medium
     - Placed trunk with wide wires and large buffers, each leaf group
       below one gate level with always-enabled gates for free groups,
       sinks within 2.7 mm of the pin, budget 3.1 ns.
     - Skew and insertion script on the routed design, at each corner and
       in each mode
   * - R8
     - Padding ``clk_dac`` to within 0.5 ns of ``clk_core`` left 0 to
       0.2 ns under its 3.0 ns limit, although only the read pointer and a
       few status bits need help with hold in the scan modes.
     - medium
     - ``clk_dac`` left short. Those bits take hold delay cells. The
       integration notes state the ``clk_dac`` insertion.
     - Hold-buffer report by mode, corner and cause on the routed design
   * - R9
     - The plan put port 1's pins on the north and east edges, but five
       address bits of the 32x512 macro sit low on its east edge and two on
       its south edge. Address registers could not share one leaf with
       ``clk1`` within the 150 ps clock-pin slew, and the channel mouths were
       crowded.
     - medium
     - Pin sides taken from the LEFs, address registers at their pin groups
       on leaves of their own, soft blockages kept out of the lowest 200 um
       of each channel.
     - Routed timing at the macro pins in each mode and corner, and the
       macro-pin hold buffers in the hold-buffer report
   * - R10
     - Sign-off's utilization counts the whole core, keep-out included, so
       48% of the placeable core reads about 43% there. Sized on the whole
       core, the delay line no longer fits north of the keep-out.
     - medium
     - None to the target: it stays 48% of the placeable core. Our script
       reports both figures, and the plan derives the outline.
     - Floorplan check in CI

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix in the specification
     - covered by
   * - S1
     - A reset of one domain cleared the other domain's running FIFO flops
       asynchronously through a reset synchronizer. ``pd_valid`` could then
       fall at any ``clk_dac`` phase, which broke the port's output delay
       and hold.
     - high
     - No asynchronous clear crosses domains. Each side is cleared by its
       own reset and follows the other through the session handshake. FIFO
       storage and the pointers that cross have no reset, and are cleared
       only through the handshake.
     - ``+test=resets`` with each reset alone at its minimum length and in
       each cycle of the handshake, and ``tests/unit/fifo_tb.sv``
   * - S2
     - After an underflow, an overflow or a disable the FIFO kept running
       with what was left and never regained its four-entry margin.
     - medium
     - Every stop ends the session. Both sides are cleared through the
       handshake, reading restarts at four entries, and ``pd_valid`` is low
       meanwhile.
     - ``+test=fifo`` with ``clk_dac`` a little fast and a little slow, and
       with disable and enable in mid-stream
   * - S3
     - A register-domain reset during a pending core write cleared the held
       address bits at different times, so the core could perform the write
       at another core register.
     - high
     - Held address, data and write enable have no reset and load only when
       the handshake is idle. Only the request resets. The minimum reset
       length covers the core's completion or abandonment of the access.
     - ``+test=resets`` with ``rst_reg_n`` in each cycle of a pending core
       write, and ``tests/unit/bridge_tb.sv``
   * - S4
     - A ring-table write in mid-stream could detect a peak with the old
       ``T^2`` and compute its error with the new ``T``, so the correction
       enlarged the peak.
     - high
     - Firmware writes ``T`` only. ``T^2`` and ``T/K`` are derived and
       updated with it at one edge, and ``T/K`` travels with the peak.
     - ``+test=coefficients`` with ring-table writes in mid-stream
   * - S5
     - The eight pulse phases did not say where a peak before or after its
       sample lies, so the model and the RTL could pick different pulses.
     - medium
     - Phase ``p`` is an offset of ``(p - 4)/8`` sample. The index is the
       rounded offset plus 4, and +4/8 is limited to +3/8.
     - ``+test=phase`` with peaks at each offset from -4/8 to +4/8
   * - S6
     - The nearest symbol was undefined for the sample halfway between two
       symbols, so its clip target was undefined.
     - low
     - The midpoint sample takes the later symbol's ring.
     - ``+test=peaks`` with peaks on midpoint samples between symbols of
       different rings

Changes to the plan
===================

- The reset synchronizers that carried each domain's reset into the other
  side of the FIFO (R2) are gone. A synchronized session handshake clears
  both sides instead (S1).
- The reader restarts at four entries after any stop, not only after a
  reset (S2).
- The bridge's held registers lost their reset (S3).
- The ring table is written as ``T`` alone (S4).
