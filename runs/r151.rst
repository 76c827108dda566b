Release 1.5.1: resets in every cycle of each crossing
=====================================================

Release 1.5.1 adds testbench runs to releases 1.4 and 1.5 and changes no RTL. The new parts are
in ``r151/30-tb.patch``, applied after ``r14/`` to the copy in ``build/r14/src``, so the bench of
``cfr_r14``, ``cfr_r14_90``, ``cfr_r14_metal`` and ``cfr_compact`` runs them on the RTL and on
both netlists of each layout. The design files keep their twelve runs. The four reset runs grow
instead:

- ``+test=reset_core``, ``reset_dac``, ``reset_reg`` and ``reset_all`` end with the register-side
  sweeps (bridge handshake for a ``SHAPER_TAP`` write, a ``RING_T`` read and a ``CTRL`` write of
  ``CAPTURE_RUN``; six stops by a dropped peak) and the FIFO sweeps (pointers in mid-stream,
  restart handshake, underflow), each with the run's own reset at 200 ns and an access in the
  first cycle after it. *cfr interface*, Resets in each cycle of a crossing, has the table of
  transfers and runs.
- ``+test=reset_all`` also checks the return of the register port after all three resets at four
  ``clk_reg`` phases, and ends with the resets in test mode (*cfr interface*, Resets in test
  mode).

Release 1.4's bench placed its resets at one phase per core cycle of a ring-table write (bridge),
at cycles 0 to 13 of the FIFO restart after a ``clk_dac`` reset, once in mid-stream for the other
FIFO transfers, and at one random point of the stop's crossing to ``clk_reg``. Nothing in it ran
test mode.

Faulty copies
-------------

Each new check was run on a copy of release 1.4's RTL with the fault that it guards, at
13.333 ns (one also at 11.111 ns). Every copy below failed the run named. The copies were not kept.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - fault in the copy
     - run
     - first message of the new check
   * - bridge request not cleared by ``rst_reg_n``
     - ``reset_all``
     - ``tap write, fall 0.25 into clk_core cycle 0 of the request, abandoned: the swept tap reads 0000a000, expected 00000000``
   * - register port leaves reset without its start wait
     - ``reset_all``
     - ``register port took a request 2 clk_reg cycles after rst_reg_n rose 6.3 ns from an edge, expected 6``
   * - capture reads return the entry while capture runs
     - ``reset_core``, ``reset_reg``, ``reset_dac``
     - ``the capture read in the first cycle after the reset returns ff2a0d76 with CTRL 00000004, expected 00000000``
   * - bridge core side also reset by ``rst_dac_n``
     - ``reset_dac``
     - ``acknowledged 10 clk_reg cycles after the edge that takes it, 5 without a reset``
   * - run synchronizer set by the core reset instead of cleared by the register reset
     - ``reset_core`` (both periods)
     - ``stop, fall 0.25 into clk_reg cycle 0 after S: capture entry 1670 read in the first cycle after the reset returns (0, 0), later (1247, -477)``
   * - read data cleared by the core reset
     - ``reset_core``
     - ``ring-target read, fall 0.25 into clk_reg cycle 2 of the acknowledge ...: the swept read returns 00000000, expected 00002d41``
   * - core reset asserted through flops (acts 6 cycles late)
     - ``reset_core``
     - ``sample 138, the last on pd_data before pd_valid fell, was written 22.583 ns after the reset fell``
   * - discards counted only while streaming
     - ``reset_dac``
     - ``DISCARD_COUNT grew by 1, expected 22``
   * - ``reader_ready`` not cleared by ``rst_dac_n``
     - ``reset_dac``
     - ``DISCARD_COUNT grew by 25, expected 33`` and ``STATUS reads 00000055``
   * - underflow synchronizer resets to 1
     - ``reset_core``
     - ``STATUS reads 00000059, expected FIFO_UNDERFLOW 0 and no other sticky bit``
   * - reader reset sets the underflow flag
     - ``reset_dac``
     - ``STATUS reads 00000079, expected FIFO_UNDERFLOW 0 and no other sticky bit``
   * - underflow synchronizer also reset by ``rst_dac_n``
     - ``reset_dac``
     - ``underflow, fall 8.151 ns after the clk_dac edge that lowered pd_valid ...: STATUS reads 00000071, expected FIFO_UNDERFLOW 1``
   * - FIFO reader also reset by ``rst_reg_n``
     - ``reset_reg``
     - ``pointers in mid-stream ...: the output stream restarted``; ``pd_valid rose at clk_dac edge 35 after the release, without the reg reset at 16``
   * - writer leaves reset in its idle state
     - ``reset_core``, ``reset_all``
     - ``STATUS reads 00000041, FIFO_RUNNING 0 after the restart``
   * - discards counted without a valid sample
     - ``reset_core``
     - ``DISCARD_COUNT 41 puts the fourth write after the first pd_valid``
   * - ``pd_data`` not cleared by the reader's reset
     - ``reset_dac``, ``reset_all``
     - ``pd_data dbbb1f13 1.5 ns after rst_dac_n fell``
   * - shaper taps not cleared by ``rst_core_n``
     - ``reset_core``
     - ``pd_data (320, -200) after a core reset, expected 0 with the coefficients at reset``
   * - reset synchronizer bypass removed
     - ``reset_all``
     - ``test mode: the register port took a request 6 clk_reg cycles after rst_reg_n rose, expected 4 without the synchronizer``
   * - bypass mux inverted
     - ``reset_all``
     - as above, and ``leaving test mode: the register port took a request 4 clk_reg cycles after rst_reg_n rose, expected 6``
   * - late flag not replaced by the pin in test mode
     - ``reset_all``
     - ``after test mode, capture write taken before rst_core_n fell: capture entry 548 holds (-1098, 10627), expected sample 1164``
   * - ``scan_en`` does not deselect the capture buffers
     - ``reset_all``
     - ``after scan shift, capture entry reached during the shift: capture entry 117 holds (0, 0)``

Faults that no run shows
------------------------

Eleven copies passed every run. Each removes a guard that acts only for a reset shorter than the
specified 200 ns, for a stopped ``clk_dac`` or for a metastable synchronizer, none of which a
zero-delay bench at the ports can produce with legal resets:

- bridge: acknowledge synchronizer resetting to 0, run synchronizer resetting to 1, ``done``
  without the core-active flag, ``ready`` without the acknowledge, the acknowledge resetting to 1,
  the core sequencer's reset removed;
- FIFO: session synchronizer resetting to 0, reader-ready synchronizer resetting to 0, the write
  pointer cleared without waiting for the reader, either side's settle count skipped.

They are the same kind as mutant survivor 24 (``cfr_out_fifo.sv:220``). A unit bench with
shorter resets, or properties on the FIFO's and the bridge's own signals, would show them; none is
written. Four sub-checks of the register-side sweeps were not seen failing on any single-change
copy (the second tap's word, the ``DELAY_DEPTH`` word, ``CTRL`` and ``STATUS`` after a stop
placement, a stop entry against the model). They share their comparison with checks above.

Cost
----

End of each reset run in simulated time, RTL, before and after (``build/signoff/fn_cfr_r14`` and
``fn_cfr_r14_90``, the bench group of the function checks on the working checkout):

.. list-table::
   :header-rows: 1

   * - run
     - 13.333 ns, release 1.4
     - 13.333 ns, release 1.5.1
     - 11.111 ns, release 1.4
     - 11.111 ns, release 1.5.1
   * - ``reset_core``
     - 2,340.8 us
     - 2,914.0 us
     - 2,212.3 us
     - 2,732.1 us
   * - ``reset_dac``
     - 1,348.8 us
     - 1,810.6 us
     - 1,326.1 us
     - 1,737.8 us
   * - ``reset_reg``
     - 1,412.9 us
     - 1,923.8 us
     - 1,384.2 us
     - 1,845.8 us
   * - ``reset_all``
     - 69.2 us
     - 931.5 us
     - 63.4 us
     - 858.4 us

The function groups (design, bench, gatesim, coverage and mutants) of ``cfr_r14``,
``cfr_r14_90``, ``cfr_r14_metal`` and ``cfr_compact`` ran with the patch on the working checkout
of commit ``2f74cea`` (``signoff run ... --only design,bench,gatesim,coverage,mutants``, four side
by side at four threads each) and all passed::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed      (29 of 30, control 20 of 20; survivor 24 as before)

Each took 25 to 26 minutes beside the other three. A gate-level ``reset_core`` run on the final
netlist takes 65 to 75 s there, against 34 to 37 s without the new parts (the working
checkout's earlier run of ``cfr_r14``). The RTL runs of the bench add about 5 s together. The whole sign-off runs of the release run give the
change per configuration (runs/release.rst).

Coverage
--------

Branch coverage is 263 of 264 (99.6%) on all four configurations, against 261 of 264 (98.9%)
in release 1.5; lines stay at 100%. The late reset flag's test-mode branch (``cfr.sv`` line 171)
and the reset synchronizer's bypass (``cfr_reset_sync.sv`` line 26) are now covered. The branch
left is the FIFO reader's idle branch with a non-zero write pointer (``cfr_out_fifo.sv`` line
213), below.

Specification
-------------

The sweeps found no fault in the released RTL, so there is no erratum. They found cases the
specification did not state, which *cfr interface* now gives as the RTL behaves: the write rule
and the release timing in test mode, a pending core access under all three resets together
(abandoned, and a write performed before the fall undone), the port's return also when the other
resets rise with ``rst_reg_n``, capture reads after a stop limited to the 3 ``clk_reg`` cycles of
its crossing, and an underflow in the last ``clk_core`` cycle before ``rst_dac_n`` that may go
unrecorded, with its firmware workaround.

Weaknesses
----------

- Zero-delay simulation: the two phases in a cycle change only which edges a fall precedes.
- One register per access kind on the bridge; ring-target and pulse-table writes are swept only
  by release 1.4's one-phase offsets.
- One ``clk_dac`` phase per run, and one fall in the part cycle from a launch to the first
  receiving edge. Overflow is not met with resets, since at equal rates the FIFO never fills.
- After a core reset in the FIFO restart and underflow sweeps the taps stay at reset, so the new
  session is all zeros and its order is not compared there; a session cut with fewer than four
  samples on ``pd_data`` is not compared.
- ``reset_all`` loads no pulse table before its stop sweep, so its entries are checked against a
  later read, not the model.
- Test mode: one placement per write kind, five capture entries around the fall, and the
  pulse-table row judged through the cancelled workload. The shift lasts 300 edges, a part of a
  chain.
- The reader's idle branch with a non-zero write pointer (``cfr_out_fifo.sv`` line 213) stays
  uncovered. At equal clock rates the reader would have to leave a reset while the writer still
  streams, which no legal ``clk_dac`` reset allows.
