=================
cfr design review
=================

The plan was reviewed before design work started, against the requirements
alone. Every fault below was shown with a concrete failing case, worked step
by step through the plan. The changes that followed went through a second
review of the same kind, whose faults are S1 to S6. The fix of each is now
part of the specification (*cfr plan* and *cfr interface*).

The last two columns name the tests and runs that cover each case and their
result. Bench runs are those of the top-level testbench, selected by
``+test=``. Unit benches are in ``tests/unit/``. ``run.sh`` runs the datapath
benches, ``cfr_cpg_pool_tb`` and ``cfr_chain_tb`` at ``N_CPG`` = 3, 4 and 5,
and ``run_control.sh`` runs ``fifo_tb`` and ``bridge_tb``, each also with a
synchronizer model that lets a bit cross one cycle late. Results are from the
RTL with ``N_CPG`` = 5: the eleven bench runs through the sign-off bench
check, and both unit runners (34 and 18 items), all passing. The layout
checks ran first on the routed database built at ``N_CPG`` = 4. The layout
rows give the results of runs L15 and L17 at ``N_CPG`` = 5. The whole sign-off
runs on L17 and, after the capture fix, on L21, gate-level simulation of every
bench run included, passed.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - The ``T`` rotator used the vectoring direction bits unchanged and
       turned by minus ``angle(x)``, so ``x = (0, 1.5T)`` gave ``(0, -T)``.
       Vectoring from iteration 0 also converges only within 99.9 degrees,
       so ``x = (-20000, 5000)`` at 166 degrees failed as well.
     - high
     - Fold ``x`` into the right half-plane, rotate ``(T/K, 0)`` with the
       opposite sense on the same bits, undo the fold on the result.
     - ``cfr_error_tb`` at 0, 45, 90, 135, 180, -45, -90 and -135 degrees
       and at full scale. ``+test=peaks`` with full-scale peaks on the axes,
       the diagonals and at 166 degrees, and CORDIC ties.
     - Passed.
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
     - ``+test=reset_core``, ``reset_dac`` and ``reset_all`` in mid-traffic.
       ``+test=phase`` with ``clk_dac`` at 0, 3 ps, a quarter, half and a
       period less 3 ps after ``clk_core``. ``fifo_tb`` at the same
       extremes and with the phase drifting. From release 1.5.1 the pointer,
       restart and underflow sweeps of all four reset runs, two falls in
       every cycle of each FIFO crossing (*cfr interface*, Resets in each
       cycle of a crossing).
     - Passed. The sweeps pass on the RTL and both netlists of R5, R6, M1
       and C11 (runs/r151.rst).
   * - R3
     - The toggle bridge replayed the last held write after ``rst_core_n``
       alone when the number of accesses since power-up was odd, so
       cancellation came back enabled. It also acknowledged during the core
       reset and made up an access after ``rst_reg_n`` alone.
     - high
     - Four-phase level handshake whose idle state is what either reset
       leaves. ``reg_ack`` is held off while the core is in reset.
     - ``+test=reset_core`` and ``reset_reg`` after an odd and an even
       number of accesses, with a write at each of 32 core-cycle offsets
       of its transfer and an access in the first cycle after the reset.
       ``+test=reset_all`` at 24 offsets. ``bridge_tb``. From release 1.5.1
       the bridge sweeps of all four reset runs, for a write, a read and a
       ``CTRL`` write, at 0.25 and 0.75 of every cycle of both directions.
     - Passed. The sweeps pass on the RTL and both netlists of R5, R6, M1
       and C11 (runs/r151.rst).
   * - R4
     - After every core reset the delay line returned about 52 unwritten
       rows, random in gate simulation, and they reached the predistorter
       marked valid.
     - medium
     - A fill flag keeps samples from the FIFO and the capture until the
       line has been written to its depth. The interface names the first
       valid sample.
     - ``+test=reset_core`` and ``reset_all`` from a random start state,
       with a core reset in mid-traffic after which every sample must be
       zero. Gate-level runs of the bench from random starts.
     - Passed, in RTL and in the gate-level runs of the whole sign-off on
       L17 (synthesized and final netlists, three random starts and all ones).
   * - R5
     - A pulse-table write just after cancellation was cleared took port 0
       while a CPG still read its pulse (tap 19 of 64), or cut a pulse near
       its centre.
     - medium
     - Started pulses finish. ``CPG_IDLE`` status. A write while enabled has
       no effect and sets ``PULSE_WRITE_ERROR``. A write after disabling
       waits until all CPGs are idle.
     - ``+test=pulse``, disabling during a pulse and writing at once, then
       comparing the finished pulse and the new table in the output.
       ``cfr_cpg_pool_tb`` checks ``CPG_IDLE`` and that no write meets a
       read.
     - Passed.
   * - R6
     - At ``N_CPG`` = 5 the third pulse table does not fit beside the other
       two west of the keep-out, and the outline derived for 4 no longer
       gives 48%.
     - medium
     - Trial synthesis chose ``N_CPG`` = 5. The floorplan script derives the
       outline for that count and puts the three pulse tables in a row north
       of the keep-out guard, mirrored (MX), with the delay line in the
       fourth column (A1).
     - ``scripts/check_floorplan.py`` in CI (utilization of the placeable
       core, macro arrangement).
     - Passed on run L15 with that arrangement, 0 faults.
   * - R7
     - A ``clk_core`` tree built by the tool from the north centre to the
       far south-west sink reaches 3.3 to 3.5 ns at ss. Clock gates on some
       branches only set gated and free registers 0.8 to 1.0 ns apart, over
       the 0.6 ns skew limit.
     - medium
     - Each leaf group below one gate level with always-enabled gates for
       free groups, sinks within 2.7 mm of the pin. The placed trunk was
       built and missed, with leaf groups at 2.54 to 4.21 ns at ss (run
       L11). The tree builder's tree, balanced over all gates, replaces it
       (A1).
     - ``scripts/clock_report.py`` on the routed design, at each corner and
       in each mode.
     - Passed on run L17 in every mode and corner: ``clk_core`` skew
       0.24 ns and insertion 2.89 ns at ss. The first routed database at
       ``N_CPG`` = 4 had failed (skew 2.33 ns, insertion 5.01 ns at ss).
   * - R8
     - Padding ``clk_dac`` to within 0.5 ns of ``clk_core`` left 0 to
       0.2 ns under its 3.0 ns limit, although only the read pointer and a
       few status bits need help with hold in the scan modes.
     - medium
     - ``clk_dac`` left short. Those bits take hold delay cells. The
       integration notes state the ``clk_dac`` insertion.
     - ``scripts/hold_report.py`` by mode, corner and cause on the routed
       design.
     - Passed on run L17: 190 buffers, 0.37% of standard-cell area. The
       first routed database at ``N_CPG`` = 4 gave 0.65%.
   * - R9
     - The plan put port 1's pins on the north and east edges, but five
       address bits of the 32x512 macro sit low on its east edge and two on
       its south edge. Address registers could not share one leaf with
       ``clk1`` within the 150 ps clock-pin slew, and the channel mouths were
       crowded.
     - medium
     - Pin sides taken from the LEFs, soft blockages kept out of the 200 um
       of each channel at the side address pins (the top of the MX pulse
       tables). The tree builder balances the macro clock pins with the
       registers.
     - Routed timing at the macro pins in each mode and corner, and the
       macro-pin hold buffers in ``scripts/hold_report.py``.
     - Timing at the macro pins passed in every mode and at every corner in
       the whole sign-off on run L17, as an estimate, since the SRAM views
       are typical only. The hold report on L17 found one macro-pin hold
       buffer.
   * - R10
     - Sign-off's utilization counts the whole core, keep-out included, so
       48% of the placeable core reads about 43% there. Sized on the whole
       core, the delay line no longer fits north of the keep-out.
     - medium
     - None to the target: it stays 48% of the placeable core. Our script
       reports both figures, and the plan derives the outline.
     - ``scripts/check_floorplan.py`` in CI.
     - Passed on run L17, 0 faults: 48.0% of the placeable core and 43.3%
       of the whole core (the floorplan script's own figure is 47.9%).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix in the specification
     - covered by
     - result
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
     - ``+test=reset_dac`` with a second reset at each ``clk_dac`` cycle of
       the restart, ``+test=reset_core`` and ``reset_all`` at the minimum
       length. ``fifo_tb`` with resets of either side and both at random
       times. From release 1.5.1 the restart sweep places every reset in
       each interval of both clocks from a ``clk_dac`` release to the
       ``pd_valid`` rise.
     - Passed. The sweeps pass on the RTL and both netlists of R5, R6, M1
       and C11 (runs/r151.rst).
   * - S2
     - After an underflow, an overflow or a disable the FIFO kept running
       with what was left and never regained its four-entry margin.
     - medium
     - Every stop ends the session. Both sides are cleared through the
       handshake, reading restarts at four entries, and ``pd_valid`` is low
       meanwhile.
     - ``+test=fifo`` with ``clk_dac`` stopped, ``clk_dac`` 10% fast, and a
       disable and enable in a row. ``fifo_tb``.
     - Passed.
   * - S3
     - A register-domain reset during a pending core write cleared the held
       address bits at different times, so the core could perform the write
       at another core register.
     - high
     - Held address, data and write enable have no reset and load only when
       the handshake is idle. Only the request resets. The minimum reset
       length covers the core's completion or abandonment of the access.
     - ``+test=reset_reg`` with ``rst_reg_n`` at each of 32 core-cycle
       offsets of a pending ring-table write. ``bridge_tb``. From release
       1.5.1 the bridge sweeps of ``+test=reset_reg`` and ``reset_all``, two
       phases in every cycle of the handshake, with a second access in the
       first cycle after the reset.
     - Passed. With the request not cleared by ``rst_reg_n``, the
       ``reset_all`` sweep fails (runs/r151.rst).
   * - S4
     - A ring-table write in mid-stream could detect a peak with the old
       ``T^2`` and compute its error with the new ``T``, so the correction
       enlarged the peak.
     - high
     - Firmware writes ``T`` only. ``T^2`` and ``T/K`` are derived and
       updated with it at one edge, and ``T/K`` travels with the peak.
     - ``+test=coeffs`` with a ring-table write in mid-stream, the output
       matched against every allowed switch point. ``cfr_peak_detect_tb``
       with a table change in mid-run.
     - Passed.
   * - S5
     - The eight pulse phases did not say where a peak before or after its
       sample lies, so the model and the RTL could pick different pulses.
     - medium
     - Phase ``p`` is an offset of ``(p - 4)/8`` sample. The index is the
       rounded offset plus 4, and +4/8 is limited to +3/8.
     - ``cfr_peak_detect_tb``, with peaks at all eight phases and at ties,
       each compared with the model. ``+test=peaks``.
     - Passed.
   * - S6
     - The nearest symbol was undefined for the sample halfway between two
       symbols, so its clip target was undefined.
     - low
     - The midpoint sample takes the later symbol's ring.
     - ``cfr_shaper_tb`` compares the ring of every sample with the model.
       ``+test=workload`` compares every output over symbols of all four
       rings with four different targets. ``+test=peaks`` puts three
       directed peaks on midpoint samples between rings of different
       targets, where the earlier ring would change the output.
     - Passed.

Change to the architecture
==========================

The layout at ``N_CPG`` = 5 changed the architecture: the three pulse tables
stand in a mirrored row north of the keep-out guard with the delay line in the
fourth column, because three tables do not fit west of the guard (R6), and the
``clk_core`` tree is the tree builder's with one gate level per leaf group,
because the placed trunk missed the skew and insertion limits at ss (run L11).
That change was reviewed in the same way as the plan, from the requirements and
the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 26 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by, result
   * - A1.1
     - The clock-reach blockages in the south-west corner took 0.21 mm2 that
       the outline did not count, so starting utilization was 49.9% of the
       area that could really take cells, against 48%.
     - medium
     - The blockages were removed. The tree meets its insertion limit with
       0.6 ns to spare without them.
     - ``scripts/check_floorplan.py``: 48.0% of the placeable core on run
       L17. ``scripts/clock_report.py`` passed on L17.
   * - A1.2
     - The blockages approximated the excluded triangle from inside, so a
       ``clk_core`` register could still be placed 2.89 mm of wire from
       the pin.
     - low
     - Removed with A1.1. Insertion, not wire length, is the limit, and it
       is measured.
     - ``scripts/clock_report.py`` on L17, passed.
   * - A1.3
     - Mirroring points port 0 of each pulse table north, but CPGs 0, 2 and
       4 read port 0 and are placed south of the row, so their data and
       address detour 0.7 to 1.5 mm round the macro.
     - low
     - None yet. Setup closes with +1.08 ns at ss (run L15). Serving CPG 2k
       from port 1 would shorten the paths but changes the RTL after freeze.
     - Sign-off slack in every mode and corner.
   * - A1.4
     - The delay line faces its write pins away from the shaper and its read
       pins away from ``cfr_cancel``, adding about 0.6 to 0.9 mm to 64 bits.
     - low
     - Mirrored (MX) from run L21. In R0 the read data also ran up the
       channel west of the delay line and overflowed at the keep-out corner.
     - Global-route overflow 360 to 52 tracks, flow setup slack +1.15 to
       +1.60 ns (runs/congestion.rst); sign-off slack on L21.
   * - A1.5
     - The 48 side pins on met3 of the mirrored pulse tables fall between
       met3 routing tracks.
     - low
     - None. No design-rule or access fault came of it: the router reported
       0 violations and sign-off's routing, DRC and LVS passed (runs L15,
       L17).
     - Sign-off routing, DRC and LVS.
   * - A1.6
     - On run L15 chain 3 ended on a ``clk_reg`` flop, against the rule that
       chains end in ``clk_core``, and sign-off's crossing check flagged
       ``scan_out[3]``.
     - low
     - Each chain now starts with its share of the smaller domains and ends
       in ``clk_core`` (run L16).
     - Sign-off crossings and ``scripts/check_floorplan.py`` on L17.

Review of the design as built
=============================

The signed-off design of run L17 (``N_CPG`` = 5, the mirrored macro row and
the tree builder's clock) was reviewed once more from the requirements, the
specification, the run records, the constraints and the flow settings,
looking for faults that chip integration would meet. Nothing was run for
the review. Its cases are B1 to B6. Their fixes were judged on layout L21
and its whole sign-off run (runs/signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
     - result
   * - B1
     - Both scan modes gave the three clock pins one ideal tester edge with
       50 ps of hold uncertainty. At ss ``clk_core`` reached its sinks at
       2.65 to 2.89 ns and ``clk_dac`` at 0.75 to 0.80 ns, and about 100
       ``clk_dac`` to ``clk_core`` crossings held only through padding
       repaired to +0.1 ns on placement parasitics (sign-off's worst hold
       +0.064 ns). A 0.15 ns lag of ``clk_core`` at the top failed them, and
       no document gave the top a limit.
     - medium
     - The top may deliver the tester edge to the three pins up to 0.3 ns
       apart in either order, derived in *cfr plan*, Constraints. Both scan
       constraint files time every ordered pair of clocks with it as
       inter-clock uncertainty. Scan-mode hold is repaired after the tree and
       again on the global routes. The integration notes state the limit.
     - Whole sign-off in ``scan_shift`` and ``scan_capture`` at ss, tt and
       ff; the hold report.
     - Passed on L21: worst hold in the scan modes +0.080 ns at ff and
       +0.351 ns at ss; 214 hold buffers, 0.43% of cell area.
   * - B2
     - The delivered constraints took their port budgets from a helper of the
       sign-off installation, which references the mean clock arrival only
       when the tree is flagged built. Read on the netlist and SPEF without
       the flag, ``sym_`` hold slack fell by 2.77 ns at ss and ``pd_`` setup
       by 0.78 ns.
     - medium
     - The flow, sign-off and the hand-off all reference each port budget to
       the register nearest the mean clock arrival. The flow reads the
       constraints again once the tree is built and carries the reference
       pins in its stage constraints. ``make views`` writes stand-alone
       constraints with those pins resolved on the routed extraction.
     - The view check: a fresh timing session from the view folder alone
       against sign-off's port slacks, and its bad input (the unresolved
       file).
     - Passed on L21, 1,026 port paths within 5 ps of sign-off; the
       unresolved file fails it (runs/signoff.rst).
   * - B3
     - The hold and clock reports passed one extraction to every corner, so
       their ss and ff rows differed only in library. The hand-off set
       lacked the chain order and the hold report, and the integration notes
       quoted an older run.
     - low
     - Each corner is timed on its own extraction with the RC rules that
       sign-off pairs with it, and every row names its file. The chain order
       and hold report are views, and the notes come from the release
       layout.
     - Clock and hold reports on L21; ``make views``.
     - Passed on L21.
   * - B4
     - The written reason of the SRAM address and mask slew exception said
       the constraints hold these pins to 0.25 ns, but the only limit was
       0.75 ns on the whole design. Port-1 address pins of the capture
       macros sit 320 to 420 um below the register channel. On L17 the
       worst SRAM input reached 0.539 ns at ss, with 355 pins over 0.25 ns.
     - low
     - A limit of 0.25 ns on every SRAM input at every corner, derived in
       *cfr plan*, SRAM input slew. The flow's run-time Liberty copies carry
       it, so repair sizes and buffers the drivers; ``make signoff`` fails
       above it; the written reason says what is true.
     - ``scripts/sram_slew.py`` at ss, tt and ff, and its bad input (one
       address net heavily loaded).
     - Passed on L21, worst 0.165 ns at ss (0.539 ns on L17).
   * - B5
     - Global routing left 276 overflowed tracks on 263 edges on L17, while
       the south-west fifth of the core holds only taps.
     - low
     - The cause was the 60 um channel west of the delay line, the only
       east-side path between the bands, which also carried the delay line's
       read data. It is now 100 um, the delay line is mirrored (A1.4), the
       pulse-row channels are 80 um with blocked mouths, and the placement
       density is 0.50.
     - Global-route overflow and the congestion picture
       (runs/congestion.rst).
     - 52 tracks on 50 edges on L21, each at most three over, with free
       tracks; 0 detailed-routing violations. Still open and listed there
       with its cause.
   * - B6
     - The cell count in the limits stood as a pending miss, though sign-off
       fails only at 1.5 times it.
     - low
     - The row is gone. The plan's sizing section and the README give the
       design's own size against the estimate.
     - None needed.
     - Done.

Cases worked through that held: the outline and both utilization figures,
the guard, channel widths and macro fits, the 6.9 um edge rule, pin counts
and pitches, the SRAM read margin (about 4.9 ns with the measured skew), the
test-mode hold across domains, the latency of 66 cycles at five CPGs, and the
register map at five CPGs (the 19-bit sum holds five pulses).

Review of release 1.1
=====================

Release 1.1 stops a capture run 1,024 samples after the first dropped peak
(*cfr plan*, Release 1.1). The change was reviewed before its RTL from the
requirements, the plan with its release 1.1 section, the released
specification and the register, capture, CPG-pool and bridge RTL. Its cases
are C1 to C4, and each fix is in *cfr interface*, Stop by a dropped peak. The
tests are those of the patched copy (``make eco-source``). Top-level runs are
named by ``+test=``, and the unit cases are those of
``tests/unit/capture_drop_tb.sv`` in ``eco/40-tests.patch``, which
``make unit-eco1`` runs with its planted fault. Results are from the bench
group of ``signoff/cfr_eco1.toml`` (12 runs) and the unit bench (34 cases),
all passing on the patched RTL of ECO run E1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
     - result
   * - C1
     - Firmware writes ``CTRL`` = 0b1111, a peak is dropped and 1,024 writes
       later the block clears ``CAPTURE_RUN``. Firmware then clears
       ``CANCEL_EN`` by writing 0b1101 from its shadow copy. Decoded after
       the stop, the write set ``CAPTURE_RUN`` again, cleared the pointer and
       overwrote the snapshot. Decoded in the stop cycle, the written 1 won,
       and ``CAPTURE_TRIGGERED`` was never set.
     - high
     - The stop wins over a ``CTRL`` write in its cycle, whose other bits
       take effect. While ``CAPTURE_TRIGGERED`` is 1 a ``CTRL`` write cannot
       set ``CAPTURE_RUN`` or clear the pointer.
     - Unit cases "C1 CTRL write of d" and "of f" decoded one cycle before,
       in and after the stop. Top-level ``+test=capture``: a stale shadow
       write during the count and after the trigger, the snapshot compared
       with the model again, ``CAPTURE_RUN`` 0 until the status bit is
       cleared.
     - Passed. The planted fault (the stop loses to the write) fails the
       four cases decoded in the stop cycle.
   * - C2
     - The count is armed and the run has wrapped. Firmware clears
       ``ENABLE``, so capture writes stop, but a peak among the samples in
       flight is dropped 5 cycles later and arms a count at 0 writes. After
       ``ENABLE`` is set again the stop comes 1,024 writes later, and the
       entry named for the dropped peak holds an unrelated sample.
     - medium
     - A strobe arms only while ``ENABLE``, ``CAPTURE_RUN`` and
       ``CAPTURE_ON_DROP`` are 1, and a write of any of them to 0 drops the
       count without a stop.
     - Unit cases "C2 strobe N cycles after ENABLE is cleared" and "C2
       disable and enable with the count armed". Top-level
       ``+test=capture_start``: a disable just before the first strobe and a
       re-enable on a stream without drops, with no stop after it.
     - Passed.
   * - C3
     - The top-level bench cannot place a register write in a core cycle,
       and a write near the stop has three legal outcomes. A design in which
       the stop wrongly lost in its own cycle produced one of them and
       passed.
     - medium
     - The meeting rules are tested in a unit bench of ``cfr_core_regs``
       with ``cfr_capture`` that places each decode cycle and strobe by core
       cycle. The top-level bench accepts exactly the outcome set of each
       write's window, counted from the first ``clk_core`` edge after
       ``reg_req`` rises.
     - The unit bench, one case for each rule of *cfr interface*, Capture
       stop by a dropped peak, decoded one cycle before, in and after the
       strobe or the stop, and its self-test with the planted fault
       ``tests/cases/eco1_stop_loses.patch``. Top-level ``+test=peaks``
       for the outcome sets.
     - Passed; the self-test reports the fault caught.
   * - C4
     - Firmware clears ``DROP_COUNT`` while monitoring, and the first drop
       falls in that cycle. The counter misses it, so a trigger on the
       counted event would not arm, and a later drop would be reported as
       the first.
     - low
     - The raw dropped-peak strobe arms, and the specification says so.
     - Unit cases "C4 DROP_COUNT clear decoded at the strobe" -1, 0 and +1.
       Top-level ``+test=capture_start``: a ``DROP_COUNT`` clear at the
       arming strobe.
     - Passed.

Each of the twelve faulty copies of the RTL that were tried while the
benches were written (a count off by one, the strobe's own write counted,
the restart or the pointer clear not held off, arming without ``ENABLE``, a
disable that keeps the count, arming on the counted event, re-arming on a
later strobe, a status clear that beats the stop, same-cycle writes judged
against the new values, no reset on the arm flag, and the stop losing to
the write) failed the unit bench. The five of them that show at the ports
also failed the top-level bench. These copies were not kept. The reset runs
of release 1.1 place each reset at one random point of the stop's crossing to
``clk_reg``, not at every cycle of it. From release 1.5.1 each reset run makes
six stops with its reset at 0.25 and 0.75 of each ``clk_reg`` cycle of the
crossing and a capture read in the first cycle after the reset, which passes on
R5, R6, M1 and C11 and fails on a copy whose run synchronizer the core reset
sets (runs/r151.rst).

Review of release 1.2
=====================

Release 1.2 is release 1.1 implemented again from synthesis at 90 MHz in the
same footprint (*cfr plan*, Release 1.2: the 90 MHz grade). The plan's section
was reviewed before the grade's flow, with the release 1.0 floorplan script,
the sign-off files of both released configurations and the equivalence
setup. Its cases are D1 to D4, and D5 was found by the grade's sign-off run.
Results are from layout run G2 of the grade (runs/grade90.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
     - result
   * - D1
     - The floorplan script sets the core height from the synthesized area
       at 48%, in whole 2.72 um rows. A row holds about 1.3% of the
       netlist's area, less than synthesis at 11.111 ns changes it. One row
       more gives a die of 2,922.38 x 1,996.48 um, which fails the locked
       die-area goal, and moves every north pin by 2.72 um, which fails the
       frozen outline and pins.
     - high
     - The grade runs the floorplan script that L21 was built with, whole,
       and never derives die, core, rows or pins from its own netlist. Its
       utilization floats and is reported.
     - ``make check-footprint-grade90`` compares the grade's floorplan with
       L21's die, core, rows and every pin, in CI and in
       ``make own-checks-grade90``. ``make check-footprint-self-test`` builds
       the one-row-more case from L21 and must find its die, core, row and
       pin differences. The frozen and goals items of the ``cfr_90`` run.
     - G2: 0 differences over 1,501 rows and 162 pins, utilization 48.0% of
       the placeable core (release 1.0: 48.0%).
   * - D2
     - The CPG pool sum is rewritten as a carry-save tree with one
       contribution's sign extension wrong. Sign-off compares the layout with
       a synthesis of the same patched RTL, and its RTL comparison falls back
       to random runs for a restructured arithmetic cone, which port stimulus
       hardly reaches. A speed patch kept in ``eco/`` would also change
       release 1.1.
     - medium
     - Speed patches go into ``grade90/speed/`` and are applied after ECO 1's
       to a copy of their own. The grade's netlist is proved against release
       1.1's RTL register by register, with no undecided point.
     - ``make grade90-speed-proof`` (register-by-register proof against
       release 1.1's RTL) and ``make grade90-speed-proof-self-test`` (the
       planted wrong sign extension,
       ``tests/cases/grade90_wrong_sign_extension.patch``), both in CI.
     - No speed patch was needed. The grade's netlist is equivalent
       register by register. The planted fault is refused, with the pool sum
       named among the points that differ.
   * - D3
     - The file that both released configurations include named the 75 MHz
       functional constraints as mode ``func`` and set the ``scan_*`` budget
       in ``func`` to 3.333 ns. A 90 MHz configuration that includes it would
       time ``func`` at 13.333 ns or clash with a second ``func`` mode, and a
       2.778 ns scan budget would fail the constraint check.
     - medium
     - The modes and the functional scan-port budget moved into one file per
       grade (``signoff/cfr.grade75.toml``, ``signoff/cfr.grade90.toml``).
       The shared part holds nothing that depends on the period. The scan
       ports keep 3.333 ns in ``func``.
     - ``signoff validate`` on ``cfr``, ``cfr_eco1`` and ``cfr_90``; the early
       sign-off check of the grade's placed design in CI; the whole sign-off
       of all three in one ``make signoff`` run.
     - All three validate. The release record gives the figures of
       ``cfr`` and ``cfr_eco1`` beside their earlier ones.
   * - D4
     - If 90 MHz is missed after three attempts, the period goal stays
       pending, ``cfr_90`` ends OPEN and its ``--release`` run fails, while
       the plan both defined release 1.2 by that run and let the release go
       on.
     - low
     - The fallback release is defined: ``cfr`` and ``cfr_eco1`` PASS,
       ``cfr_90`` OPEN with only its period rows pending, and README and
       integration notes say that the grade is not signed off and what it
       reaches.
     - The ``make signoff`` record of the release commit.
     - Not needed: the second layout run met 11.111 ns with +1.119 ns of
       setup slack at ss.
   * - D5
     - Found by sign-off's gate-level run of the grade, not by the review of
       the plan. Release 1.1 writes the capture entry of the stop sample one
       ``clk_core`` edge after the stop, through the registered write port,
       and the asynchronous core reset clears that port's select. A core
       reset that falls in the cycle after the stop therefore leaves entry
       ``P - 1`` with the old run's sample, while *cfr interface*, Stop by a
       dropped peak, says that the buffers keep the snapshot. The bench's
       ``+test=reset_core`` places the reset 5 to 115 ns after the stop, and
       from random start 3 at 90 MHz it falls 7.1 ns after the stop edge and
       4.0 ns before the write edge. Release 1.1's RTL and netlist fail that
       run at 90 MHz as the grade's do, and the grade's netlist passes it at
       75 MHz, where none of sign-off's three random starts lands in the
       window. Release 1.1's RTL at 75 MHz fails the same check from random
       starts 6 and 15 of the 16 starts 3 to 18, so release 1.1 has the fault
       too.
     - high
     - It breaks the specification in a signed-off release, sign-off found
       it and not the bench's own random runs, and it kept the 90 MHz grade
       from sign-off. Release 1.2 could not fix it, since it keeps release
       1.1's function. Release 1.3 fixes the class of fault in both grades
       (`Review of release 1.3`_), and D5 stays an erratum of release 1.1.
     - The ``cfr_90`` gate-level run ``+test=reset_core`` from random start
       3, on the synthesized and on the routed netlist. A bench-only run of
       release 1.1's sources at 13.333 ns from random starts 3 to 18.
     - Fails on release 1.1 and on G2, and stood in ``signoff/pending`` with
       its reason in release 1.2. Release 1.3 results are under E1.

Review of release 1.3
=====================

Release 1.3 removes D5 from both grades (*cfr plan*, Release 1.3: port-0
writes kept through a core reset). The first plan took the asynchronous
reset off the capture select and made the 75 MHz fix metal-only, by tying
the four flops' reset pins to a tie cell. That plan was reviewed against the
specification's reset and capture sections, the capture, register and
delay-line RTL, the ECO 1 flow and patches, the sign-off files and the
sign-off command's notes on its frozen and equivalence checks. Its cases are
E1 to E5. Results name their run (runs/eco2.rst for E2, runs/grade90.rst for
G3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
     - result
   * - E1
     - Capture runs with the pointer at 1,400 and the core reset falls just
       before an edge. The reset tree (12 stages, 5.1 ns at ss on E1) clears
       ``pointer`` before ``CAPTURE_RUN``. A select without a reset loads 1
       for buffer 0 while ``write_row`` loads 0, so the next edge writes the
       sample into entry 0 and entry 1,400 is never written. With no skew,
       ``write_now`` can fall inside the edge's window and leave the nine
       row flops a mix of two rows. Zero-delay simulation and the crossing
       check see neither.
     - high
     - A late reset flag (``rst_core_late_n``, one flop that samples the
       synchronized core reset on ``clk_core``) gates every port-0 enable of
       the capture and pulse-table macros. The capture select loses its
       reset, so the pending write lands at the first edge after the fall,
       and a take disturbed at that edge is gated off before the next. The
       flag must see the fall before any clear can disturb a gated stage, at
       every corner of each routed layout. The fix adds cells, so ECO 2 is
       functional.
     - The ordering check (``make reset-order``, run by ``make own-checks-eco2``
       and ``make own-checks-grade90``) on E2 and G3 at every
       corner, with its self-test; the directed reset sweep of
       ``+test=reset_core`` on RTL and both netlists of each grade.
     - E2 margin +1.261 / +0.660 / +0.444 ns at ss / tt / ff, G3 +1.869 / +0.997 / +0.620 ns,
       flag to macro slack at least +4.446 ns; the self-test fails as it must. G3b, where the
       flag sampled the tree, missed by 0.085 ns at tt, which moved the flag to the
       synchronizer. The sweep passes on both grades and fails on release 1.1.
   * - E2
     - Metal-only goals (no cell added, about 8 nets rerouted) meet the ECO's
       route stage, which rewired 785 nets on E1 where 424 were cut, and
       added an antenna diode.
     - medium
     - Moot for a functional ECO. Cells added and removed carry the goals,
       diodes counted. Rerouted nets are reported without a bound.
     - The frozen and goals items of ``cfr_eco2``.
     - ``cells_added`` 269 of at most 288, ``cells_removed`` 101, each named, ``cells_moved`` 0;
       1,121 nets rerouted, reported.
   * - E3
     - The bench's design file holds twelve runs, the most that sign-off's
       design check takes, so a thirteenth fails. A sweep of 20 stops with a
       full 2,048-entry readback after each needs about 11 ms of simulated
       time against the bench's 8 ms watchdog, and gate-level runs repeat it.
     - medium
     - The sweep extends ``+test=reset_core`` after its locked part, with two
       placements per cycle from ``S - 1`` to ``S + 2``, and reads only the
       entries that a placement can change, with one full readback per
       sweep.
     - Sign-off's bench and gate-level groups of ``cfr_eco2`` (13.333 ns)
       and ``cfr_90`` (11.111 ns).
     - Passes in both runs' bench and gate-level groups. ``reset_core`` ends at 2.34 ms
       (13.333 ns) and 2.21 ms (11.111 ns) of the 8 ms watchdog.
   * - E4
     - The delay line's write address is cleared asynchronously and the line
       is written in every cycle, so a reset rewrites its rows, while the
       specification listed them among what a reset keeps. The pulse-table
       port-0 enable, write enable and address were decoded in the same
       cycle from ``access_state``, so a fall just before a table write's
       edge moves them inside the macro's setup window, and a row that
       firmware never addressed can be written.
     - low
     - The delay line needs no fix, since its samples are unused until it is
       refilled, and the specification no longer lists its rows. The table
       write goes through a registered stage of select, address and data
       without a reset, whose address and data load from flops without one,
       and whose enable the late flag gates.
     - The sweep's resets in a table write's decode cycle and the cycle
       after it, with the output compared with the model after the stream
       is repeated; the ordering check.
     - The table placements pass on release 1.3. A planted reset of the stage's address is
       caught by the stream comparison. The ordering check covers the table stage's 42 flops.
   * - E5
     - The four-state check looked only at outputs. An unknown select reaches
       a capture macro as ``csb0`` = X, which the macro model treats as no
       write, so an unknown select after reset would pass unseen.
     - low
     - The four-state check also checks every macro's port-0 select and
       write enable for unknowns from the first edge after each reset falls.
     - ``make xcheck-eco2`` on release 1.3's copy and its planted unknown
       (``make xcheck-eco2-self-test``).
     - Passes on release 1.3 (port 0 checked in 3,401 cycles). The planted unknown select
       is found at all four capture macros, where the release 1.0 check passes it.

Cases worked through that held: ``write_row`` and ``write_data`` have no
reset, so a pending write keeps its row and data. The capture clock gate's
enable is tied to 1 and the wrapper passes the select in ``func``. A capture
read returns data only after ``CAPTURE_RUN`` has crossed to ``clk_reg``, at
least 50 ns after the fall, so no read meets the pending write. The restated
rule agrees with the specification for a fall before the edge that ends
``S``, with the cleared pointer, the locked bench's snapshot check and the
unit bench's reset case. Placements in ``S`` and ``S + 1`` tell release 1.1
from the fix at both periods. The 90 MHz grade needs no ECO, since it is
rebuilt from release 1.3's sources.

Two properties of the table write stage follow from the RTL. A write is
decoded only in ``ACCESS_DECODE``, which the sequencer reaches one edge after
it leaves ``ACCESS_IDLE``, and the reset leaves it in ``ACCESS_IDLE``. The
flag rises at the first edge after the synchronized reset rises, which is
also the first edge at which the sequencer can leave ``ACCESS_IDLE``, so no
write is decoded in the first cycle after the release and none reaches the
macros before the flag is 1. A write is decoded only while ``CANCEL_EN`` is 0
and every generator is idle. A generator starts only while ``CANCEL_EN`` is
1, and ``CANCEL_EN`` cannot change in the decode cycle of a table write,
since one access is decoded at a time, so no generator reads while the stage
writes.

Review of release 1.4
=====================

Release 1.4 folds ECO 1 and ECO 2 into one implementation of each grade,
adds the metal-programmable ``REVISION`` register and places spare cells,
with a metal-only trial that changes one revision bit (*cfr plan*, Release
1.4: revision register and spare cells). The plan was reviewed against the
requirements, the register map and register RTL, the bench's register
checks, the release 1.3 patches, the sign-off files, the flow and ECO
scripts, the own checks, the ECO and grade run records and the sign-off
command's notes on its frozen, equivalence and bench checks. Its cases are
F1 to F5. Results name their run (runs/r14.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
     - result
   * - F1
     - Release 1.4's RTL wires ``METAL`` bit 0 to the tie's low output and
       its bench expects 0x1400. A trial that moves the net in the layout
       alone reads 0x1401 in gate-level runs and fails the reset value,
       while equivalence and the RTL comparison against release 1.4's
       sources see ``reg_rdata[0]`` differ. A bench that expects 0x01 fails
       on release 1.4's RTL instead.
     - high
     - The trial, like any metal-only change, has a one-line patch set of
       its own (``r14_metal/``) applied after release 1.4's to a copy of its
       own, with its own design file whose bench expects ``METAL`` = 1, and
       its synthesis is the ``synth`` netlist of ``cfr_r14_metal``.
     - The whole sign-off of ``cfr_r14_metal``: bench, gate-level runs,
       equivalence, RTL comparison, frozen with ``base_layers``.
     - ``cfr_r14_metal`` SIGNOFF PASS on M1: bench and gate-level runs read 0x004B_1401, equivalence and RTL comparison pass against the trial's sources, frozen keeps base layers, placement and clock tree; cells added, removed, moved and resized 0, one net rerouted. The bench of the trial's sources with ``METAL`` = 0 fails five runs, as does release 1.4's with ``METAL`` = 1.
   * - F2
     - Both grades come from one source set, so both would read 0x1400, and
       a later metal-only change on one grade would give ``METAL`` = 0x01
       two meanings.
     - medium
     - ``GRADE`` [23:16] from the same tie wrapper, set by ``CFR_GRADE`` in
       each grade's design file. The bench takes the expected value from the
       same define and fails when it does not match the ``clk_core``
       period.
     - Bench and gate-level runs of ``cfr_r14`` and ``cfr_r14_90``, each
       reading its own grade; the revision tie check on each netlist.
     - R5 reads 0x004B_1400 and R6 0x005A_1400 in their bench and gate-level runs; the tie check passes 24 of 24 bits on both netlists of each grade. A design file whose grade does not match its period fails all twelve runs.
   * - F3
     - A spare scan flop with its clock tied is traced by the chain stitcher
       to a constant and stops the stage. The floorplan check fails a scan
       flop on no chain, and the clock report flags its pin as unclocked.
     - medium
     - The stitcher, the constraint check of the flow, the floorplan check,
       the clock report and the scan shift check skip ``spare_*``. The
       floorplan check and the clock report confirm instead that every input
       of every spare is on a tie.
     - Both checks on both release 1.4 layouts, and each on its bad input
       with one spare left untied (``make check-floorplan-spares-bad``,
       ``make clock-report-spares-self-test``).
     - Both checks pass on R5 (1,254 spare inputs tied) and R6 (1,287), and each fails on its bad input with the untied spare named. The stitcher without the skip stopped the stage on a spare flop in the test on G3.
   * - F4
     - At 2% of the standard-cell area the pool has about 7,700 um2. If
       every register must lie within 200 um of a group, a point reaches
       about two groups, which cannot take a fix the size of ECO 1 (13 flops,
       222 gates) or ECO 2 (47 flops), so "the next fix can be metal-only"
       holds only for small fixes.
     - medium
     - The plan states the fix that the pool serves and that a fix of ECO 1's
       or ECO 2's size still needs base layers. It derives the group content
       and count, and the spare report gives what two groups can take.
     - The spare report on both layouts (``make spare-report``), with its
       bad inputs (``make spare-report-self-test``,
       ``make spare-report-layout-self-test``).
     - 38 groups on R5 and 39 on R6 of 16 cells (two scan flops, 11 gates, two diodes, one tie), 1.28% and 1.27% of the standard-cell area. The farthest register is 179.3 um (R5) and 183.4 um (R6), the farthest port-0 pin 196.9 um, from a spare of some type. A register within reach of two groups can take 4 flops and 22 gates; 921 (R5) and 810 (R6) registers reach one group only. The plan's estimate of about 18 groups was too low for 200 um, since logic spreads over three bands.
   * - F5
     - With ``N_CPG`` = 5 only copy 2's port 1 is idle, so port reassignment
       can move generator 4 alone, and generators 0 and 2 would keep their
       detours of A1.3 if the congestion map blamed them.
     - low
     - The remedy is chosen from the congestion map.
     - Global-route overflow and the congestion picture of both release 1.4
       layouts.
     - The map blamed cells in the open middle of the pulse-row channels, which the detours of A1.3 put there, and not the detours' wires. Soft blockages there cleared the channels (Q1); a blockage of the strip beside the keep-out cleared its corner (Q4, Q5). 32 (R5) and 39 (R6) tracks remain, all in the register channel. Port reassignment and moving generators were not needed.

Review of macro clock gating (set aside)
========================================

Macro clock gating was planned as release 1.5. Every macro port's clock but
the delay line's was to pass through a gate enabled by the port's select or
a pending read, with a target of 10% off sign-off's power figure at the bench
workload. The plan was reviewed against the requirements, with reads, writes,
captures, table writes and register reads traced through the gate rule, and
ordinary traffic gave no wrong value. Its cases are G1 to G5. G1 took away
the plan's basis, so the change was set aside (*cfr plan*, Macro clock gating
(set aside)). G2 to G4 are kept for a later return to it, and G5 was taken
into release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
     - result
   * - G1
     - The macro Liberty charges about 27.6 pJ for every clock edge, whether
       the port is selected or not. Gating capture port 0 at its one-in-four
       duty, capture port 1 with its rare reads and the pulse-table port that
       serves no generator would take about 10.5 mW off the 75 MHz figure
       before any idle generator is counted, more than the 9.4 mW target.
       In the macro, an edge with the port deselected starts no array
       access, so the figure would show a saving that silicon may not give.
       The standard cells' own share is about 1 mW.
     - high
     - Set aside until a deselected-edge energy is known for these macros.
       The plan gives the reason.
     - None, since the design does not change.
     - No run.
   * - G2
     - The macro gates stay closed through reset. After power-up each
       macro's input registers keep a random state until the port's first
       access, and the pulse-table port with no generator is never clocked
       again. A write has no edge after it, and a ``read_pending`` flop
       that powers up unknown keeps its gate's clock unknown in a
       four-state run.
     - medium
     - The domain's synchronized reset is ORed into every macro gate
       enable, and each enable is held one cycle after every access, so
       that every access and every reset ends on an edge with the port
       deselected.
     - The four-state check with the gate enables and the gated clocks, for
       a later return.
     - Not run, since the change was set aside.
   * - G3
     - The read register's flops sit below the port's gate, so the tree
       builder inserts buffers below it and the macro clock pin is driven
       by a net created in clock-tree synthesis. Activity from an RTL or
       synthesized-netlist run does not annotate that net, which is then
       charged at the clock's full rate, so a correct design would show no
       saving.
     - medium
     - Power activity is taken from the run of the routed netlist, and the
       toggle rate used at each macro clock pin is printed beside the
       port's measured duty.
     - The power breakdown, for a later return.
     - Not run, since the change was set aside.
   * - G4
     - The gates change no value at any port or register. A mutant that
       ties a gate enable high passes the top-level testbench and every
       unit bench, and a decode fault that opens all four capture gates
       would reach silicon unseen.
     - medium
     - The wrapper benches and the top-level testbench count edges at every
       macro clock pin: one for each select, one for each pending read and
       none otherwise.
     - The unit benches and the top-level testbench, for a later return.
     - Not run, since the change was set aside.
   * - G5
     - The release run was split into two make targets by release, but the
       release 1.4 layouts and the metal trial start from the routed L21
       layout, and the plan did not say which target builds it. The
       targets' parallelism was to follow the peak memory of each run, and
       no such figure had been recorded.
     - medium
     - The routed L21 layout is the shared first stage of ``make signoff``.
       Each run's peak memory and time go into the run table, and the make
       targets' parallelism follows from them.
     - Carried into release 1.5's release run, with peak memory and time in
       the run table.
     - Done: each sign-off run's peak memory and time are recorded (13.7 GiB and 31.8 minutes for one whole run, runs/table.rst), and ``make signoff`` runs three lanes from them, with L21 as the shared first stage.

Review of release 1.5, the compact derivative
=============================================

Release 1.5 is the derivative ``cfr_compact``, release 1.4's 75 MHz block in
a die of at most 2,300 by 2,000 um with release 1.0's keep-out (*cfr plan*,
Release 1.5). The plan was reviewed against the requirements, with the
geometry of the sketched arrangement worked from the macro sizes, pin sides,
channels and grid, and with the clock reach, the own checks and the release
run followed through. Its cases are H1 to H5, with three minor points after
the table. Results name their run (runs/compact.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
     - result
   * - H1
     - On the sketched 2,250 um die the core west of the keep-out's guard is
       1,494 um wide, and two pulse tables side by side take 1,366 um, which
       leaves 128 um for both of their channels. With the tables in R0,
       about 190 nets (the inputs and products of two generators and the
       table-write bus) must cross there, where the released pulse row
       needed 80 um for each channel. Stacking the tables instead makes the
       die about 2,021 um tall.
     - medium
     - Both tables are mirrored (MX), with their generators and write
       stages north of them, so that only the two port-1 read registers sit
       south. Each channel is sized from the nets that cross it, which needs
       about 2,290 um of width.
     - The channel derivation in *cfr plan*, Release 1.5, before the first
       placement, and global-route overflow 0 on the derivative's layout
       (runs/compact.rst).
     - Done: tables 0 and 1 MX with 89.2 um channels, the other channels sized from their crossings (*cfr plan*, Release 1.5); global-route overflow 0 before detailed routing on C11, after one round of padding at two edges (runs/compact.rst).
   * - H2
     - With ``clk_core``'s pin at the north centre, a table port's clock pin
       and a generator's registers in the south-west of the die lie about
       3.05 mm of wire away, past the plan's 2.7 mm reach. At 1.5 ns per
       2.7 mm this adds about 0.36 ns to the 2.876 ns insertion at ss and
       leaves about 0.26 ns to the 3.5 ns limit. The extra insertion also
       adds to hold in scan mode.
     - medium
     - The ``clk_core`` pin is placed from the farthest sinks, and the plan
       states the reach and the insertion budget against the 3.5 ns limit
       at ss.
     - The clock report on the derivative at every corner
       (``make own-checks-compact``).
     - Done: ``clk_core`` at x = 777.17 um, 2.77 mm from the far corners; insertion 3.262 ns and skew 0.302 ns at ss on C11, within the limits at every corner; the budget was 3.14 ns.
   * - H3
     - The requirements set the keep-out to a quarter of the outline's
       width and the starting utilization to 48%. At 2,250 um a quarter is
       562.5 um, so a script that still applies the rule leaves about
       0.2 mm2 of the synthesizer open to cells, wires and straps, and a
       floorplan check held to 48% fails a derivative that starts near 64%.
     - medium
     - The keep-out stays release 1.0's 730.60 um square with its 20 um
       guard on the north and west. The floorplan, the blockages, the power
       grid, the abstract and the floorplan check read it from one
       parameter. The starting utilization is derived and reported.
     - The floorplan check with the keep-out from its parameter, and its bad
       case with a quarter-width keep-out
       (``make check-floorplan-compact-bad``).
     - Done: the floorplan check passes on C11 and reports eight faults on the quarter-width case; the abstract step refuses a 900 um parameter (``make compact-views-keepout-self-test``).
   * - H4
     - Release 1.4's own checks compare the footprint with L21's, which
       fails on any new outline and on the moved north and east pins, so the
       release rule could never be met. With no ``[frozen]`` table, a pin
       script could also lay ``pd_data`` out in reversed order unseen.
     - high
     - The derivative drops the comparison with L21. Its east pins are
       rebuilt equal to the committed list, in release 1.0's order and at
       the same heights above the south edge, which the unchanged keep-out
       allows. The floorplan check reports every pin by edge and order.
     - Sign-off's rebuilt east-pin check in ``signoff/cfr_compact.toml``,
       and the floorplan check's bad case with a reversed ``pd_data`` bus
       (``make check-floorplan-compact-bad``).
     - Done: the rebuilt east pins equal the committed list on C11; the reversed ``pd_data`` case gives 32 faults, one a bit.
   * - H5
     - A limit on area alone is met by a die 2,330 um wide, or by one
       taller than release 1.0's, and neither fits a smaller slot. The row
       sums put the arrangement at about 4.2 to 4.4 mm2, so a 20% area
       limit would have driven nothing.
     - medium
     - The derivative's limits hold the slot: a die at most 2,300 um wide
       and 2,000 um tall, and at most 4,600,000 um2.
     - Sign-off goals on die width, height and area
       (``signoff/cfr_compact.limits.toml``).
     - Done: 2,300.00 by 1,999.20 um, 4,598,160 um2; the three goals pass in sign-off.

Minor points, each taken into the plan:

- The derivative's 24 revision tie cells are placed anew, so the metal
  trial's stage runs on its routed database as a check within
  ``make signoff``.
- The channel blockages leave free the top of a channel beside an MX macro,
  where that macro's side address pins are.
- The release run's time and the make targets' parallelism follow from each
  run's recorded peak memory and time, and are stated before the release
  commit.

Review of release 1.6, routing margin on the full-size block
=============================================================

Release 1.6 lays out release 1.4's function again at both grades in L21's
footprint with the register channel sized from its nets, and qualifies spare
gates in metal (*cfr plan*, Release 1.6). The plan was reviewed with the
frozen core's heights, the channel's tracks, the bands' demand, the clock
reach, the metal trial and the release run worked through. Its cases are J1
to J4, with three minor points after the table. Results name their run
(runs/r16.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 20 16

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
     - result
   * - J1
     - A count of met1 and met3 tracks in the 83.12 um channel gives about
       290 after the router's 0.2 derate for about 200 nets, so it sizes the
       channel at about 63 um and says that R5 and R6 should not have
       overflowed. Rails, the via stacks under the met4 straps and the pins
       leave about 156 to 180 tracks. Demand counted before placement also
       leaves out the scan, clock and hold-repair nets.
     - high
     - Supply per row from the global router's own capacities in the
       channel on R5 and R6, demand at the worst line after the scan-mode
       hold repair with every net that has pins on both sides, the
       overflowed edges' direction read as well; the model is used only once
       it reproduces the recorded overflow, and the channel then gets whole
       rows with a tenth free.
     - The derivation in *cfr plan*, Release 1.6, before the first placement
       (``make r16-channel-derivation``), and the overflow of release 1.6's
       layouts.
     - Model reproduced: 35 and 48 tracks predicted where R5 and R6 recorded 32 and 39, all horizontal; 37 rows derived (``make r16-channel-derivation`` passes against ``flow/r16/channel.json``). K1 and K2's channels are 87% and 85% used at their worst lines; K1 leaves 3 one-track edges in the channel's lowest rows, K2 none. The zero target overall is missed (10 and 1 edges) and listed in ``signoff/pending`` (runs/r16.rst).
   * - J2
     - The frozen core leaves 404.64 um for the channel, the middle band and
       the 61.86 um strip, and the plan did not say which gives up rows. It
       counted the capture and pulse-table write buses as crossings of the
       band, where they run along it to the macros' facing edges.
     - medium
     - The strip and the pulse row stay; the rows come from the middle band,
       whose demand is counted at its worst vertical line with both write
       buses, the stream, the error value, the generator outputs, scan and
       resets.
     - The same derivation, and the band's overflow on release 1.6's
       layouts.
     - The band gave up 20.70 um and is 81% and 80% used at its worst lines on K1 and K2. Its rows next to the pin edges needed padding at legalization, the channel between tables 1 and 2 lost its rows, and the strip its blocked rows except under the delay line's read pins (runs/r16.rst).
   * - J3
     - A trial that drives a ``METAL`` bit from a spare inverter leaves its
       tie cell driving nothing, so the revision tie check's one-tie-per-bit
       rule fails, or is loosened until it no longer catches a bit folded
       into the read multiplexer.
     - medium
     - The revision bits change only by their ties (bit 0, as in M1); the
       spares are used elsewhere.
     - The revision tie check on the trial, unchanged.
     - The revision tie check passes unchanged on KM: 24 of 24 bits on their own ties, ``METAL`` 0x01.
   * - J4
     - A spare inverter whose input stays on its tie gives a constant: no
       timing path, no untied input and almost no antenna risk, so the trial
       shows nothing of what a real fix meets. A fix that uses a spare flop
       adds a clock sink, which a configuration with the clock tree frozen
       rejects.
     - medium
     - One capture read-data bit between its read register and the read
       multiplexer is routed through two spare inverters with their inputs
       taken off the tie; the spare tie checks accept exactly the listed
       spares; a spare flop's new sink goes under the ``[frozen]`` table's
       ``except`` with its reason.
     - The trial's sign-off (equivalence, timing through the spares at every
       corner, antennas) and the spare tie checks on a wrongly listed spare
       (``make check-spares-used-bad``).
     - KM routes capture buffer 3's read data bit 23 through two inverters of spare group g38 with no cell added, removed, moved or resized, 0 routing markers and 0 antenna faults; the spare tie checks pass with the trial's list and report exactly the three wrong inputs on the wrongly listed copy and on the small case.

Minor points, each taken into the plan:

- Eleven sign-off runs, two side by side, take over three and a half hours,
  and two of the largest together leave no room for a layout build, so the
  runs are paired by peaks measured with shared pages counted once
  (``scripts/peak_memory.py``, mk/signoff_jobs.txt).
- The 190 um reach needs more groups at the same 2% cap, derived from the
  port-0 pins' places; the west-most macros leave no room beside their
  west-edge pins (``scripts/spare_plan.py``).
- Chip integration sees new GDS in every layer and moved spares, not only new
  netlists and views (*cfr integration notes*, Release 1.6).

Changes to the plan
===================

- The reset synchronizers that carried each domain's reset into the other
  side of the FIFO (R2) are gone. A synchronized session handshake clears
  both sides instead (S1).
- The reader restarts at four entries after any stop, not only after a
  reset (S2).
- The bridge's held registers lost their reset (S3).
- The ring table is written as ``T`` alone (S4).
- Trial synthesis chose ``N_CPG`` = 5, so the block has three pulse-table
  copies and eight SRAM macros (R6).
