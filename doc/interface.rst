=============
cfr interface
=============

The crest-factor reduction block ``cfr`` takes one APSK symbol every four
``clk_core`` cycles, shapes it into four samples and returns one corrected
complex sample per cycle to the predistorter on ``clk_dac``. Firmware sets it
up and reads its status and the capture buffers through a register port on
``clk_reg``. This document gives what is seen at the ports and registers,
including the bit-exact arithmetic. The design behind it is described in
*cfr plan*.

This document covers releases 1.0 to 1.6. Release 1.1 added to release 1.0
a stop of the capture run by a dropped peak (`Stop by a dropped peak`_), with
one control and one status bit. Release 1.3 keeps the pulse-table and
capture writes through a core reset (`rst_core_n alone`_), which release 1.1
does not. Release 1.4 added the read-only ``REVISION`` register
(`REVISION (0x00B)`_). Release 1.5 is the compact derivative ``cfr_compact``,
with release 1.4's 75 MHz function in a smaller outline, and release 1.6
lays out release 1.4's function again at both grades. The ports are the
same in all releases, and so are the registers apart from ``REVISION``.

A *cycle* is a ``clk_core`` cycle unless another clock is named. A *slot*
is the cycle, one in four, in which the block can take a symbol. ``DEPTH`` is
the delay-line depth, 47 cycles in this design, and reads back from
``DELAY_DEPTH``. ``N_CPG`` is the number of cancellation pulse generators
(CPGs), 5 in this design.

Ports
=====

Every functional output is driven straight from a flip-flop. Edges are
those of the floorplan. Samples are two's complement on all ports.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 10 54

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - north
     - datapath, core registers, SRAM write ports, 75 MHz
   * - ``clk_dac``
     - in
     - 1
     - 
     - east
     - FIFO read side and ``pd_`` port, 75 MHz, same rate as ``clk_core``
       at an unknown phase
   * - ``clk_reg``
     - in
     - 1
     - 
     - north
     - register port and capture reads, 20 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - reset of the ``clk_core`` domain, active low
   * - ``rst_dac_n``
     - in
     - 1
     - async
     - east
     - reset of the ``clk_dac`` domain, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - reset of the ``clk_reg`` domain, active low
   * - ``sym_i``, ``sym_q``
     - in
     - 10 each
     - clk_core
     - west
     - symbol I and Q
   * - ``sym_ring``
     - in
     - 2
     - clk_core
     - west
     - ring index of the symbol, selects its clip target
   * - ``sym_valid``
     - in
     - 1
     - clk_core
     - west
     - a symbol is offered
   * - ``sym_ready``
     - out
     - 1
     - clk_core
     - west
     - the block takes a symbol in this cycle
   * - ``pd_data``
     - out
     - 32
     - clk_dac
     - east
     - output sample ``{q[15:0], i[15:0]}``, 0 while ``pd_valid`` is low
   * - ``pd_valid``
     - out
     - 1
     - clk_dac
     - east
     - ``pd_data`` holds a sample
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - north
     - access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - north
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - north
     - read data, valid in the ``reg_ack`` cycle
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - north
     - one-cycle pulse that ends an access
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in both scan modes, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - tester
     - north
     - 1 while the chains shift, holds all SRAMs deselected
   * - ``scan_in``
     - in
     - 8
     - tester
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - tester
     - north
     - chain outputs, tied low until the chains are stitched

``test_mode`` and ``scan_en`` must be 0 in functional operation.

Symbol port
===========

A free-running counter marks one slot every four cycles. Slots fall in
cycles 0, 4, 8 and so on, counted from the first cycle after the core reset
is released. ``sym_ready`` is high in a slot cycle if ``CTRL.ENABLE`` was 1 in
the cycle before, and low in all other cycles. A symbol is transferred at
the rising edge of
``clk_core`` that ends a cycle in which ``sym_valid`` and ``sym_ready`` are
both high. The source may raise or drop ``sym_valid`` in any cycle, and
``sym_i``, ``sym_q`` and ``sym_ring`` are sampled only at a transfer.

While the block is enabled the stream does not stop, because the DAC cannot
wait. A slot with ``sym_ready`` high and ``sym_valid`` low is an underrun. A
zero symbol (I = Q = 0, ring 0) then enters the shaper in place of the missing
one and ``UNDERRUN_COUNT`` counts it. While ``CTRL.ENABLE`` is 0 each slot
enters a zero symbol, uncounted. A symbol transferred in a slot in which
``ENABLE`` is cleared is still processed.

Output port
===========

``pd_data`` carries ``{q[15:0], i[15:0]}`` of one output sample per
``clk_dac`` cycle while ``pd_valid`` is high, in stream order with no gap and
no repeat. ``pd_data`` is 0 whenever ``pd_valid`` is 0. Both are
launched by ``clk_dac`` flops, so the predistorter takes them at its next
rising ``clk_dac`` edge.

The samples reach ``clk_dac`` through a 16-entry FIFO. Its two sides run a
*session* handshake, so that neither side is ever cleared by the other
domain's reset:

1. The writer offers a session while ``ENABLE`` is 1 and its write pointer has
   been cleared.
2. The reader sees the session, checks that the write pointer it sees is 0
   and answers *ready*.
3. The writer then writes each output sample, one per cycle. Samples that
   are not written while ``ENABLE`` is 1 (before the session runs, or while
   it is being cleared) are counted in ``DISCARD_COUNT``.
4. The reader waits until it sees four entries, raises ``pd_valid`` and then
   reads one entry per ``clk_dac`` cycle. It sees the write pointer through
   a two-flop synchronizer, so ``pd_valid`` is raised by the third rising
   ``clk_dac`` edge after the ``clk_core`` edge that writes the fourth sample
   of the session.

At equal clock rates ``pd_valid`` then stays high. It falls only on one of
these events, each of which ends the session:

- ``ENABLE`` is cleared
- overflow, when the writer sees 16 entries held and cannot write a sample
  (``STATUS.FIFO_OVERFLOW``)
- underflow, when the reader finds the FIFO empty (``STATUS.FIFO_UNDERFLOW``)
- a reset of either domain

The writer sees the reader through a two-flop synchronizer as well. After the
``clk_dac`` edge that lowers ``pd_valid`` on an underflow, or after
``rst_dac_n`` falls, it still writes at the first two ``clk_core`` edges, and
the samples from the third edge on are discarded. A
``clk_dac`` edge that coincides with a ``clk_core`` edge may count on either
side of it in both rules.

After any of them both sides stop and clear their pointers through the
handshake, and, while ``ENABLE`` is 1, a new session starts and the reader
again waits for four entries. The FIFO therefore regains its full margin after
every stop. The restart passes five synchronizer crossings and four writes and
takes about 30 cycles, so ``pd_valid`` must rise again within 48 ``clk_dac``
cycles of falling. The same bound holds from the ``reg_ack`` of the write that
sets ``ENABLE``, or from cycle ``DEPTH + 2`` after a core reset (see
`Resets`_), whichever is later. When ``pd_valid`` falls, the samples still
held in the FIFO are dropped, and the next session starts with the sample
that is current when it starts. Neither flag is set by a disable or a
reset.

At equal rates neither overflow nor underflow occurs in streaming. A
``clk_dac`` a little faster than ``clk_core`` ends in underflow, and a slower
one in overflow. A ``clk_dac`` that stops acts as a slower one: the session
ends in overflow, ``pd_valid`` falls once ``clk_dac`` runs again, and the
restart bound applies from that fall.

Latency
-------

The specification bounds the latency at 80 cycles from the edge that
transfers a symbol to the edge that writes its centre sample into the FIFO.
The centre sample of symbol ``s[j]`` is ``y[4(j+3)]`` (see `Arithmetic`_).
The plan derives the pipeline's own figure.

The FIFO write is not visible at the ports. A word written at a ``clk_core``
edge reaches ``pd_data`` no sooner than 3 ``clk_core`` periods later, because
the reader waits for four entries and the rates are equal. At the ports we
measure from the transfer edge of a symbol to the ``clk_dac`` edge that puts
its centre sample on ``pd_data``, in ``clk_core`` periods rounded up, and
subtract 3. The result bounds the internal latency from above and is held to
80.

Register port
=============

An access starts when ``reg_req`` is seen high at a rising ``clk_reg`` edge.
``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay stable, and ``reg_req``
high, up to and including the edge at which ``reg_ack`` is seen high. The
block drives ``reg_ack`` high for exactly one cycle. It ignores ``reg_req`` in
the ``reg_ack`` cycle, so the requester may drop ``reg_req`` at that edge or
present the next access at once. Back-to-back accesses, with ``reg_req`` kept
high after ``reg_ack``, are allowed. Only one access is outstanding at a time.

``reg_rdata`` changes only at the edge that raises ``reg_ack``. For a read it
holds the data in the ``reg_ack`` cycle and keeps it until the next
``reg_ack``. After a write it is 0. ``reg_rdata`` and ``reg_ack`` are 0 during
and after ``rst_reg_n``.

Registers of the ``clk_reg`` domain are answered directly. Registers of the
``clk_core`` domain are reached through a four-phase level handshake into
``clk_core``. Outside resets, and with ``clk_core`` and ``clk_reg`` at their
rated rates, each access is acknowledged within 24 ``clk_reg`` cycles of the
edge at which ``reg_req`` is first seen high. A pulse-table write that waits
for the CPGs may take 48. A write to ``CTRL`` is acknowledged only once the
``CAPTURE_RUN`` value that it leaves has crossed to ``clk_reg``. The capture
reads that follow it are given under `Capture reads and writes`_.

Register map
============

Addresses are word addresses on ``reg_addr``. Bits not listed read 0 and
ignore writes. An address not listed reads 0, ignores writes and is
answered in the ``clk_reg`` domain, without waiting for the core. That
includes the unused words inside the core ranges, for example 0x024 to 0x03F
and 0x058 to 0x05F.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 22 32

   * - address
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``CTRL``
     - core
     - read/write
     - enables
   * - 0x001
     - ``STATUS``
     - core
     - read, write 1 to clear
     - live and sticky status
   * - 0x002
     - ``UNDERRUN_COUNT``
     - core
     - read, any write clears
     - underrun slots
   * - 0x003
     - ``PEAK_COUNT``
     - core
     - read, any write clears
     - peaks that started a CPG
   * - 0x004
     - ``DROP_COUNT``
     - core
     - read, any write clears
     - peaks dropped with all CPGs busy
   * - 0x005
     - ``DISCARD_COUNT``
     - core
     - read, any write clears
     - samples not written to the FIFO while enabled
   * - 0x006
     - ``DELAY_DEPTH``
     - core
     - read
     - ``DEPTH``
   * - 0x007
     - ``CAPTURE_POINTER``
     - core
     - read
     - next capture entry
   * - 0x008
     - ``ID``
     - reg
     - read
     - block identifier
   * - 0x009
     - ``SCRATCH``
     - reg
     - read/write
     - firmware scratch word
   * - 0x00B
     - ``REVISION``
     - reg
     - read
     - release and grade (release 1.4 and later)
   * - 0x020 to 0x023
     - ``RING_T[0..3]``
     - core
     - read/write
     - clip target of each ring
   * - 0x040 to 0x057
     - ``SHAPER_TAP[0..23]``
     - core
     - read/write
     - shaper coefficients
   * - 0x200 to 0x3FF
     - ``PULSE_TABLE``
     - core
     - write (reads 0)
     - cancellation pulse, 8 phases of 64 taps
   * - 0x800 to 0xFFF
     - ``CAPTURE``
     - reg
     - read
     - last 2,048 output samples

CTRL (0x000)
------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``ENABLE``
     - 0
     - take symbols and stream to the predistorter
   * - 1
     - ``CANCEL_EN``
     - 0
     - start CPGs on detected peaks
   * - 2
     - ``CAPTURE_RUN``
     - 0
     - write output samples to the capture buffers. A write that takes it
       from 0 to 1 clears ``CAPTURE_POINTER`` and ``CAPTURE_WRAPPED``. The
       block clears it when a dropped peak ends the run. While
       ``CAPTURE_TRIGGERED`` is 1 a write cannot set it.
   * - 3
     - ``CAPTURE_ON_DROP``
     - 0
     - the first dropped peak of a capture run ends the run 1,024 samples
       later (see `Stop by a dropped peak`_)

``CAPTURE_ON_DROP`` and ``STATUS.CAPTURE_TRIGGERED`` are new in release 1.1.
Release 1.0 has neither field. There ``CTRL`` bit 3 and ``STATUS`` bit 7 read 0
and ignore writes, and a capture run ends only when firmware ends it.

STATUS (0x001)
--------------

A write of 1 clears a sticky bit. An event in the same cycle as the clear
wins, so the bit stays set.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 10 52

   * - bits
     - field
     - reset
     - kind
     - meaning
   * - 0
     - ``CPG_IDLE``
     - 1
     - live
     - no CPG is reading its pulse table
   * - 1
     - ``PULSE_WRITE_ERROR``
     - 0
     - sticky
     - a pulse-table write arrived while ``CANCEL_EN`` was 1
   * - 2
     - ``FIFO_OVERFLOW``
     - 0
     - sticky
     - the FIFO writer found 16 entries held
   * - 3
     - ``FIFO_UNDERFLOW``
     - 0
     - sticky
     - the FIFO reader found the FIFO empty
   * - 4
     - ``FIFO_RUNNING``
     - 0
     - live
     - 1 from the writer's sight of the reader's ready answer to the end of
       the session, also before the first sample is written
   * - 5
     - ``CAPTURE_WRAPPED``
     - 0
     - live
     - 2,048 or more entries written since capture started
   * - 6
     - ``DELAY_FILLED``
     - 0
     - live
     - the delay line has been filled since the core reset
   * - 7
     - ``CAPTURE_TRIGGERED``
     - 0
     - sticky
     - a dropped peak ended the capture run

Counters (0x002 to 0x005)
-------------------------

Each counter holds its count in bits [15:0], reset 0, and stops at 0xFFFF. A
write of any value clears it. An event in the same cycle as the clear is not
counted. The core cycle of the clear is not visible at the port, so a
testbench must accept a count that is one lower for each event that falls
between the request and its ``reg_ack``.

Read-only words (0x006 to 0x008)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - register
     - bits
     - value
     - meaning
   * - ``DELAY_DEPTH``
     - [7:0]
     - ``DEPTH``
     - delay-line depth in cycles, fixed by the design
   * - ``CAPTURE_POINTER``
     - [10:0]
     - reset 0
     - entry that the next captured sample will be written to
   * - ``ID``
     - [31:0]
     - 0x0CF2_0001
     - block identifier

SCRATCH (0x009)
---------------

Bits [31:0], reset 0, read and write, no effect on the block.

REVISION (0x00B)
----------------

``REVISION`` tells firmware which release and speed grade it runs on. It is
answered on ``clk_reg`` like ``ID``, reads the same value at all times and
from reset, and ignores writes (the write is acknowledged and changes
nothing). Releases 1.0 to 1.3 leave 0x00B unmapped, so it reads 0 there.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 12 18 32

   * - bits
     - field
     - release 1.4
     - release 1.5
     - release 1.6
     - changed by
   * - [31:24]
     -
     - 0
     - 0
     - 0
     -
   * - [23:16]
     - ``GRADE``
     - 75 (0x4B) or 90 (0x5A)
     - 75 (0x4B)
     - 75 (0x4B) or 90 (0x5A)
     - the grade's ``clk_core`` rate in MHz, set by the grade's build
   * - [15:8]
     - ``BASE``
     - 0x14
     - 0x15
     - 0x16
     - a release with base layers of its own
   * - [7:0]
     - ``METAL``
     - 0x00
     - 0x00
     - 0x00
     - a metal-only change of those base layers

``BASE`` is 0x14 for both grades of release 1.4, which share one set of
sources. Release 1.5, the compact derivative ``cfr_compact``, has base layers
of its own and reads 0x15. Release 1.6 lays out both grades of release 1.4's
function again and reads 0x16 at both. ``METAL`` is 0 in every release as
built. The values read are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - release
     - ``clk_core``
     - ``REVISION``
   * - 1.4
     - 75 MHz
     - 0x004B_1400
   * - 1.4
     - 90 MHz
     - 0x005A_1400
   * - 1.5, ``cfr_compact``
     - 75 MHz
     - 0x004B_1500
   * - 1.6
     - 75 MHz
     - 0x004B_1600
   * - 1.6
     - 90 MHz
     - 0x005A_1600

Each of the 24 low bits is taken from its own tie cell, which has both a high
and a low output, so a later metal-only change sets ``METAL`` by moving one
connection per bit. Releases 1.5 and 1.6 behave as release 1.4, so firmware
that reads ``BASE`` 0x14, 0x15 or 0x16 needs no workaround. Firmware that
reads 0 runs on release 1.3 or earlier, and if it cannot rule out release 1.1
it applies the workaround of the integration notes for the core reset
(*cfr integration notes*, Release 1.3), which is harmless on release 1.3.

The metal trial on release 1.6's 75 MHz layout, which qualifies a metal-only
change and is not a release, moves ``METAL`` bit 0 to the high output of its
tie cell and reads 0x004B_1601.

RING_T (0x020 to 0x023)
-----------------------

``RING_T[r]`` at address 0x020 + r holds the clip target ``T`` of ring ``r``
in bits [15:0], an unsigned magnitude in output sample units, reset 0xFFFF.
Firmware writes only ``T``. With each entry the hardware keeps two derived
values (see `Arithmetic`_):

- ``T2 = T * T``, 32 bits unsigned, reset 0xFFFE_0001
- ``TK = (T * 19898) >> 15``, 17 bits unsigned, reset 39795

A write computes both bit-serially, which takes about 18 cycles after the core
takes the write, and then updates ``T``, ``T2`` and ``TK`` of the entry at one
clock edge. The write is acknowledged after that edge. The peak detector
reads ``T2`` and ``TK`` of one entry in the same cycle, and ``TK`` travels
with the peak to the error unit, so each peak uses a single version of the
entry. At the reset value no sample can be
a peak, because ``I^2 + Q^2`` cannot exceed ``T2``.

A sample is compared against the ring of its nearest symbol. The midpoint
sample, halfway between two symbols, takes the later symbol's ring.

SHAPER_TAP (0x040 to 0x057)
---------------------------

``SHAPER_TAP[k]`` at address 0x040 + k holds coefficient ``h[k]`` as a signed
16-bit value in bits [15:0], reset 0. With all taps at 0 the shaper output
is 0.

PULSE_TABLE (0x200 to 0x3FF)
----------------------------

The pulse table holds the cancellation pulse (the shaping response cascaded
with its matched response) at eight fractional phases of 64 taps. The word at
address ``0x200 + 64 * p + tap`` holds phase ``p`` (0 to 7) at ``tap`` (0 to
63). Bits [15:0] hold the tap as a signed Q1.15 value. Bits [31:16] are
stored and unused.

Phase ``p`` holds the pulse delayed by ``(p - 4)/8`` sample, with its centre
at tap 32. A peak that lies ``(p - 4)/8`` sample after its sample ``n`` uses
phase ``p``, and tap 32 meets sample ``n``. Phase 4 is a peak on its sample,
phase 0 a peak half a sample before it, and phase 7 a peak 3/8 sample after
it.

Each write goes to all copies of the table at once. Reads return 0. The
table has no reset value, and no reset changes its contents, so firmware must
load it before it sets ``CANCEL_EN``. The rules for writes while pulses run
are given in `Outcomes where requests meet`_.

CAPTURE (0x800 to 0xFFF)
------------------------

The capture buffers hold 2,048 entries of ``{q[15:0], i[15:0]}``. Entry ``k``
is read at address ``0x800 + k``. While ``CAPTURE_RUN`` and ``ENABLE`` are
both 1, each output sample offered to the FIFO is written to entry
``count mod 2048``, where ``count`` starts at 0 with the write that sets
``CAPTURE_RUN``. ``CAPTURE_POINTER`` shows the next entry. Once
``CAPTURE_WRAPPED`` is set, the oldest entry is the one at
``CAPTURE_POINTER``.

A run ends when firmware clears ``CAPTURE_RUN`` or when a dropped peak stops
it. Clearing ``ENABLE`` pauses it, and writing resumes at ``CAPTURE_POINTER``
when ``ENABLE`` is set again. A capture read returns the entry only while
capture is stopped, and returns 0 while ``CAPTURE_RUN`` is 1 as seen in
``clk_reg``. Writes to the window are ignored. The contents survive all resets
and are undefined after power-up.

Stop by a dropped peak
~~~~~~~~~~~~~~~~~~~~~~

With ``CAPTURE_ON_DROP`` set, the capture buffers keep the samples around the
first peak that the CPGs had to drop, so that firmware can see an uncorrected
peak and retune the ring targets. The *strobe* is the event that
``DROP_COUNT`` counts, one cycle for each peak that found every CPG busy
while ``CANCEL_EN`` was 1.

- A strobe arms a count of capture writes if ``ENABLE``, ``CAPTURE_RUN`` and
  ``CAPTURE_ON_DROP`` are all 1, no count is armed and ``CAPTURE_TRIGGERED`` is
  0. The last condition follows from ``CAPTURE_RUN`` being 1, because
  ``CAPTURE_RUN`` is never 1 while ``CAPTURE_TRIGGERED`` is 1.
- The count takes the capture writes of the cycles after the strobe. The
  write in the strobe's own cycle is not counted.
- In the cycle of the 1,024th counted write the sample is written as usual,
  and at the end of that cycle ``CAPTURE_RUN`` is cleared and
  ``CAPTURE_TRIGGERED`` is set. That sample is the last of the run, and
  ``CAPTURE_POINTER`` then names the entry after it.
- Further strobes while the count is armed, and strobes after the stop, are
  counted by ``DROP_COUNT`` and otherwise ignored.
- The count is dropped without a stop when ``ENABLE``, ``CAPTURE_RUN`` or
  ``CAPTURE_ON_DROP`` is written 0, and by ``rst_core_n``. ``CANCEL_EN`` does
  not touch it, so a count armed before ``CANCEL_EN`` is cleared goes on to
  its stop. A write that takes
  ``CAPTURE_RUN`` from 0 to 1 starts a run with no count armed.
- While ``CAPTURE_TRIGGERED`` is 1 a ``CTRL`` write leaves ``CAPTURE_RUN`` at 0
  and does not clear ``CAPTURE_POINTER`` or ``CAPTURE_WRAPPED``. Its other bits
  take effect. A stale copy of ``CTRL`` written back therefore keeps the
  snapshot. Firmware writes 1 to ``STATUS`` bit 7 and then sets
  ``CAPTURE_RUN`` to start a new run.

The sample whose detection raised the strobe (sample ``n`` of the model) is
offered to the FIFO and the capture buffers 38 cycles after the strobe. The
strobe comes 11 cycles after the sample leaves the shaper (3 in the detector,
7 in the error unit and 1 in the CPG allocation), and the sample reaches the
capture buffers ``DEPTH + 2`` = 49 cycles after it leaves the shaper. While
``ENABLE`` is 1 and the delay line is filled, every cycle offers one sample,
so the peak's sample is the 38th counted write and the stop comes 986 writes
after it. After a core reset the first sample is offered in cycle
``DEPTH + 2``, and no strobe can come before it, because the taps and ring
targets must first be written again. With ``P`` the
value of ``CAPTURE_POINTER`` after the stop, and entries taken modulo 2,048:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - entries
     - samples
   * - ``P - 987``
     - ``n``, the sample of the dropped peak
   * - ``P - 1024`` to ``P - 1``
     - ``n - 37`` to ``n + 986``, the counted writes
   * - ``P`` to ``P + 1023``
     - ``n - 1061`` to ``n - 38``, if ``CAPTURE_WRAPPED`` is 1

Underrun slots change nothing in this. An underrun enters a zero symbol, and
the stream, the capture writes and the count go on at one sample a cycle.

A run that wrote fewer than 1,024 samples up to and including the strobe's
cycle has not wrapped at the stop. ``CAPTURE_WRAPPED`` then reads 0, ``P`` is
at least 1,025, and the sample of the dropped peak is at entry ``P - 987``
(38 or more) with no wrap-around. Entry 0 holds the first sample of the run,
and entries ``P`` to 2,047 hold what they held before the run.

The strobe must come after the write that sets the last of ``ENABLE``,
``CAPTURE_RUN`` and ``CAPTURE_ON_DROP`` (see
`Capture stop by a dropped peak`_). A peak among the first 38 samples of a
run started by one write of all three was dropped before that write and does
not arm the count.

Arithmetic
==========

This section is bit exact, and the reference model implements it. ``>>>`` is
an arithmetic shift right, which rounds towards minus infinity, and
``sat16(v)`` limits ``v`` to the range -32768 to 32767.

Shaper
------

Let ``s[M]`` be the symbol entered in slot ``M`` (zero for an underrun or
while disabled). Output sample ``n = 4M + p`` (``p`` = 0 to 3) is formed for
I and Q separately as::

    acc  = sum over k = 0..5 of  h[4k + p] * s[M - k]      (h 16-bit, s 10-bit)
    y[n] = sat16((acc + 512) >>> 10)

The centre sample of symbol ``s[j]`` is ``y[4(j + 3)]``, formed with tap
``h[12]``. The ring of sample ``4M + p`` is the ring of ``s[M - 3]`` for ``p``
= 0 or 1 and the ring of ``s[M - 2]`` for ``p`` = 2 or 3.

Peak detector
-------------

``P[n] = yI[n]^2 + yQ[n]^2``, 32 bits unsigned. Sample ``n`` is a peak when
all of these hold, with ``T2`` of the ring of sample ``n``::

    P[n] > T2     and     P[n] > P[n-1]     and     P[n] >= P[n+1]

The fractional position comes from a parabola through the three powers::

    a     = P[n+1] - P[n-1]                        (signed)
    b     = 2 * (2 * P[n] - P[n-1] - P[n+1])       (always > 0 at a peak)
    k     = number of j in {1, 3, 5, 7} with 16 * |a| >= j * b
    o     = -k if a < 0, else k
    phase = min(o + 4, 7)

``k`` is ``8|a|/b`` rounded half up, so ``o`` is the offset ``a/b`` in eighths
of a sample, rounded. An offset of +4/8 is limited to +3/8.

Error unit
----------

The input is the peak sample ``x = (I, Q) = y[n]`` and ``TK`` of its ring.
All internal values are 22-bit signed and wraps at that width. The unit folds
``x`` into the right half-plane, runs a vectoring CORDIC on it and, in
lockstep, rotates ``(TK, 0)`` with the opposite sense on the same direction
bits, so the rotator turns by ``+angle(x)``::

    f  = (I < 0)
    X0 = (f ? -I : I) << 2      Y0 = (f ? -Q : Q) << 2
    U0 = TK << 2                V0 = 0

    for i = 0 .. 15, all right-hand sides using the values before the step:
        if Y >= 0:  X += Y >>> i;  Y -= X >>> i;  U -= V >>> i;  V += U >>> i
        else:       X -= Y >>> i;  Y += X >>> i;  U += V >>> i;  V -= U >>> i

    (RU, RV) = f ? (-U16, -V16) : (U16, V16)
    ru = (RU + 2) >>> 2         rv = (RV + 2) >>> 2
    eI = sat16(I - ru)          eQ = sat16(Q - rv)

The constant 19898 in ``TK`` is ``round(2^15 / K16)``, with
``K16 = 1.6467602581`` the gain of 16 CORDIC iterations, so ``(ru, rv)`` is
``T`` in the direction of ``x`` and ``e = x(1 - T/|x|)`` without a divider.

Cancellation pulse generators
-----------------------------

A peak at sample ``n`` with error ``e`` and phase ``p`` that starts a CPG
produces, for I and Q separately::

    c[tap] = (e * pulse[p][tap] + 16384) >>> 15     (17-bit signed, tap 0..63)

and ``c[tap]`` is subtracted from output sample ``n - 32 + tap``.

A peak starts the lowest-numbered free CPG if ``CANCEL_EN`` is 1 at its start
decision, and ``PEAK_COUNT`` counts it. A CPG started for the peak at sample
``n`` is free again for a peak at ``n' >= n + 64``. A peak that finds all
``N_CPG`` busy is dropped and counted in ``DROP_COUNT``. So at most ``N_CPG``
pulses overlap, and which CPG runs a pulse is not visible at the ports. While
``CANCEL_EN`` is 0 no CPG starts and no peak is counted.

Cancellation
------------

``S[n]`` is the sum of all ``c`` that fall on sample ``n``, 19-bit signed.
The output sample is::

    out[n] = sat16(y[n] - S[n])        (I and Q separately)

where ``y[n]`` is the shaper output delayed by ``DEPTH`` cycles.

Resets
======

Each domain has its own reset. It is asserted asynchronously and released
through a two-flop synchronizer in its own clock (bypassed while
``test_mode`` is 1). No asynchronous clear crosses from one domain to
another. Where the domains share state (the FIFO pointers and the register
handshake), each side is cleared by its own reset and the other side follows
through the handshake.

Every reset must be held low for at least 200 ns with all three clocks
running. That is four ``clk_reg`` periods. A flag that a reset changes is seen
in ``clk_reg`` within three periods (150 ns), and the handshakes that answer
it on the 75 MHz clocks take under 60 ns, so the handshakes behind the reset
have settled before the domain leaves reset. At power-up all three resets are
asserted together for that time.

rst_core_n alone
----------------

- The core registers return to their reset values. ``ENABLE`` is 0, so
  ``sym_ready`` is 0 from the assertion on. The shaper, detector, CPGs,
  counters, capture pointer, count of the capture stop, delay fill and FIFO
  writer are cleared, and started pulses are abandoned.
- The pulse table and the capture buffers keep their contents, by the rule
  below. The delay-line rows are rewritten during the reset, and their
  samples are not used until the line has been filled again
  (``DELAY_FILLED``).
- The FIFO reader sees the session end and lowers ``pd_valid`` within 4
  ``clk_dac`` cycles of the assertion. The samples it puts out before then
  were written before the reset, in order.
- A core register access is not performed while the core is in reset. It is
  held and performed once the core has left reset (see
  `Outcomes where requests meet`_).
- ``clk_reg`` registers, capture reads and unmapped addresses are answered as
  usual.
- ``ENABLE`` stays 0 after the release until firmware sets it, so a symbol
  offered in the first cycles after the release waits for a slot with
  ``sym_ready`` high.

The pulse table and the capture buffers are written one cycle after the
write is taken: a table write at the edge after its decode, a capture sample
at the edge after the cycle that offers it. The fall of ``rst_core_n`` never
changes a pulse-table or capture write port before the next ``clk_core``
edge, and for each write it holds that:

- a write taken at an edge before the fall is performed at the following
  edge, to its own entry with its own data
- a write taken at the edge that meets the fall is performed to its own
  entry or dropped, and is never written to another entry
- no write is taken while the core is in reset, nor in the first cycle after
  the release.

So the entry of a sample offered in a cycle that ends before the fall holds
that sample after the reset, and no other entry changes. A table write whose
decode cycle ends before the fall is performed. A table write that meets the
fall is performed or dropped, so firmware reloads the table after a core
reset during a table write. A generator's read of the table can be cut by the
reset, which changes no entry.

After the release, cycle 0 is the first cycle in which the core is out of
reset. The shaper output of cycle 0 is formed from zero symbols only, and it
is the first sample that can be offered to the FIFO and the capture buffers.
It reaches the cancellation output in cycle ``DEPTH + 2`` (49), once the delay
line has been written to its depth. Samples before it are neither written
nor counted as discards. ``DELAY_FILLED`` reads 1 from cycle ``DEPTH`` on. The
output stream after a core reset is therefore the model's stream for a slot
sequence that starts with zero symbols.

rst_dac_n alone
---------------

- ``pd_valid`` and ``pd_data`` are 0 from the assertion on.
- The writer sees the reader stop and ends the session. Samples are discarded
  and counted while ``ENABLE`` is 1, and a new session starts once the reader
  is out of reset, with ``pd_valid`` rising within 48 ``clk_dac`` cycles of
  the release.
- Core and register state is unchanged, and no status bit is set.

rst_reg_n alone
---------------

- ``SCRATCH``, the register port, the register side of the handshake and the
  capture read side are cleared. ``reg_ack`` and ``reg_rdata`` are 0.
- Core state is unchanged. A pending core write is handled as given under
  `Outcomes where requests meet`_.
- The port takes requests at the first rising ``clk_reg`` edge 6 or more
  ``clk_reg`` periods after ``rst_reg_n`` rises, also when the other resets
  rise with it. A rise close to a ``clk_reg`` edge may count on either side
  of it. A request raised earlier waits until then. By then
  ``CAPTURE_RUN`` has crossed to ``clk_reg``, so the first capture read
  follows it exactly.

No port accepts a transfer while the logic behind it is in reset:
``sym_ready`` is 0 during the core reset, ``reg_ack`` is 0 during the
register reset and for core registers during the core reset (apart from the
case below), and ``pd_valid`` is 0 during the ``clk_dac`` reset.

Resets in each cycle of a crossing
----------------------------------

The table lists every transfer between clocks and the testbench run that
asserts each reset in every cycle of it, from launch to use in the receiving
clock. Every reset in these runs lasts exactly 200 ns and is the run's own
(``+test=reset_core``, ``reset_dac``, ``reset_reg`` or ``reset_all``). Each run
starts from a random state, and each placement is followed by an access in
the first cycle after the reset ends. Where the reset is asynchronous to the
receiving clock, every cycle holds two falls at different phases. The sweeps
are:

- *pointer*: 6 falls, in the middle of each interval between ``clk_core`` and
  ``clk_dac`` edges, from the edge that writes a sample to the third
  ``clk_dac`` edge, which uses its pointer, and from the read pointer's launch
  to the third ``clk_core`` edge after it.
- *restart*: 35 or 36 falls, one in each such interval from the release of a
  ``clk_dac`` reset to the second ``clk_dac`` edge after ``pd_valid`` rises
  (session start, ``reader_ready``, the first writes and the fourth write's
  pointer).
- *underflow*: 13 falls over 6 ``clk_core`` cycles after the ``clk_dac``
  edge that lowers ``pd_valid`` for an underflow.
- *bridge*: for a ``SHAPER_TAP`` write, a ``RING_T`` read and a ``CTRL``
  write that changes ``CAPTURE_RUN``, falls at 0.25 and 0.75 of every cycle
  of the request rising (``clk_core``, 5 cycles), the acknowledge rising
  (``clk_reg``, 5 or 6), the request falling (4) and the acknowledge falling
  (3), 34 to 36 falls each. The first access after the reset is a second
  write, a read of ``DELAY_DEPTH``, or a capture read.
- *stop*: 6 stops by a dropped peak, with the fall at 0.25 and 0.75 of the
  part of the ``clk_reg`` cycle after the edge that ends ``S`` and of the
  next two ``clk_reg`` cycles. The first access is a capture read.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - transfer
     - ``rst_core_n``
     - ``rst_dac_n``
     - ``rst_reg_n``
     - all three
   * - FIFO write pointer and the word it marks, ``clk_core`` to ``clk_dac``
     - pointer, restart (new)
     - pointer, restart (new)
     - pointer, restart (new), no effect
     - pointer, restart (new)
   * - FIFO read pointer, ``clk_dac`` to ``clk_core``
     - pointer (new)
     - pointer (new)
     - pointer (new), no effect
     - pointer (new)
   * - FIFO session start and end, ``clk_core`` to ``clk_dac``; ``reader_ready``, ``clk_dac`` to ``clk_core``
     - restart, underflow (new)
     - restart, underflow (new; release 1.4 placed a second reset in cycles 0 to 13 of the restart at one phase)
     - restart, underflow (new), no effect
     - restart, underflow (new)
   * - FIFO underflow flag, ``clk_dac`` to ``clk_core``
     - underflow (new)
     - underflow (new)
     - underflow (new), no effect
     - underflow (new)
   * - register request with its held address, data and direction, ``clk_reg`` to ``clk_core``
     - bridge (new; release 1.4 placed 32 falls at one phase per core cycle for a ``RING_T`` write)
     - bridge (new), no effect
     - bridge (new; release 1.4 as for ``rst_core_n``)
     - bridge (new; release 1.4 24 falls)
   * - acknowledge and core-active flag with the read data, ``clk_core`` to ``clk_reg``
     - bridge (new)
     - bridge (new), no effect
     - bridge (new)
     - bridge (new); the port's return at four ``clk_reg`` phases
   * - ``CAPTURE_RUN`` after a ``CTRL`` write, ``clk_core`` to ``clk_reg`` (capture reads)
     - bridge (new)
     - bridge (new), no effect
     - bridge (new)
     - bridge (new)
   * - ``CAPTURE_RUN`` cleared by a stop, ``clk_core`` to ``clk_reg``
     - stop (new); release 1.3's sweep of cycles ``S - 1`` to ``S + 2``
     - stop (new), no effect
     - stop (new; release 1.4 placed one fall at a random point)
     - stop (new)

The capture buffers are written on ``clk_core`` and read on ``clk_reg``. A
read returns data only once ``CAPTURE_RUN`` 0 has crossed, so the two
``CAPTURE_RUN`` rows cover them. ``+test=reset_all`` ends with the same
resets in test mode (`Resets in test mode`_).

Resets in test mode
-------------------

``test_mode`` changes only while all three reset pins are low. While it is 1,
each reset pin drives its domain's clears directly, so a domain leaves reset
at its first clock edge after the pin rises, two cycles earlier than in
functional operation:

- The register port takes requests at the first rising ``clk_reg`` edge 4
  or more ``clk_reg`` periods after ``rst_reg_n`` rises.
- Symbol slots fall in cycles 0, 4, 8 and so on, counted from the cycle that
  ends at the first ``clk_core`` edge after ``rst_core_n`` rises.
- ``pd_valid`` rises 2 ``clk_dac`` cycles earlier after a ``clk_dac`` reset
  than it does at the same phase in functional operation.

The core reset pin also takes the place of the late reset flag. It gates the
port-0 writes of the pulse table and the capture buffers from its fall, so a
write whose performing edge comes after the fall is dropped, unlike in
functional operation. No write goes to another entry, and no other entry
changes. While ``scan_en`` is 1 every SRAM is deselected, so shifting leaves
the pulse tables and the capture buffers as they were.

Apart from the reset timing and write gating given here, the block works as
in functional operation while ``test_mode`` is 1 and ``scan_en`` is 0.

Outcomes where requests meet
============================

Each case gives the outcome, or says that the order is free and which
outcomes are allowed.

Pulse-table writes and CPG reads
--------------------------------

- ``CANCEL_EN`` is 1: the write is acknowledged without effect and sets
  ``PULSE_WRITE_ERROR``.
- ``CANCEL_EN`` is 0 and a CPG still runs a pulse that started before the
  disable: the write waits, unacknowledged, until ``CPG_IDLE`` is 1, at most
  64 cycles. It then writes all copies in one cycle and is acknowledged. The
  running pulse finishes with the old table.
- ``CANCEL_EN`` is 0 and all CPGs are idle: the write is performed at once.

Because no CPG starts while ``CANCEL_EN`` is 0, a waiting write cannot be
overtaken by a new pulse.

Capture reads and writes
------------------------

- A read raised after the ``reg_ack`` of a ``CTRL`` write sees what a
  ``CTRL`` read would return just after that write, also when the write meets
  a stop. It returns the entry if the write left ``CAPTURE_RUN`` at 0 (it
  wrote 0, a stop came in its core cycle or earlier, or
  ``CAPTURE_TRIGGERED`` kept it at 0). It returns 0 if the write left
  ``CAPTURE_RUN`` at 1, unless a stop has come since, as below.
- A read raised after the ``reg_ack`` of a ``CTRL`` or ``STATUS`` read that
  shows the stop (``CAPTURE_RUN`` 0 or ``CAPTURE_TRIGGERED`` 1) returns the
  entry.
- A read returns data only once ``clk_reg`` has seen the stop, which takes up
  to 3 ``clk_reg`` cycles. A read raised within those 3 cycles after a stop
  that no ``CTRL`` or ``STATUS`` read has shown returns 0 or the entry. A
  read raised later returns the entry.
- Reads do not disturb the writer. The writer is stopped whenever a read
  returns data, so a read cannot meet a write of the same row.
- After a core reset ``CAPTURE_RUN`` is 0. For about 3 ``clk_reg`` cycles
  after ``rst_core_n`` falls, a read can still return 0 although capture has
  stopped. Later reads return the entry.

Coefficient and ring-table changes in mid-stream
------------------------------------------------

A write to ``SHAPER_TAP`` or ``RING_T`` takes effect at one ``clk_core``
edge between the request and its ``reg_ack``. Each sample uses the values
present when its products are formed or when it is compared. Which sample is
the first to use the new value is free. A testbench accepts any single
switch point between the sample formed when ``reg_req`` rises and the one
formed when ``reg_ack`` is seen, and no sample after the switch uses the old
value. A peak always uses ``T2`` and ``TK`` of one version.

``CANCEL_EN`` changes in the same way. A peak whose start decision falls
after the change follows the new value. Pulses that have started run to
their end when it is cleared.

Register accesses and resets
----------------------------

- During ``rst_reg_n``: no access is acknowledged. A request raised during
  the reset or in its first cycles is served when the port is ready.
- During ``rst_core_n``: core register accesses wait. An access that the core
  performed just before ``rst_core_n`` fell can still be acknowledged up to 3
  ``clk_reg`` cycles after the fall. Its write took effect before the reset,
  and the reset then undoes it.
- An unacknowledged core access that was pending when ``rst_core_n`` fell is
  performed after the core leaves reset and acknowledged within 32
  ``clk_reg`` cycles of the release. If the core had performed it just
  before the reset edge without the acknowledge reaching ``clk_reg``, it is
  performed a second time. Each write in the map gives the same result when
  repeated, and a repeated read returns the value after the reset.
- A core access raised during ``rst_core_n``, or in the first cycle after it
  rises, is held until the core is out of reset, performed, and acknowledged
  within 32 ``clk_reg`` cycles of the release.
- A ``CTRL`` write performed a second time after the core reset is judged
  against the reset values. ``CAPTURE_TRIGGERED`` is then 0, so the repeated
  write sets ``CAPTURE_RUN`` if it holds a 1 there, although the first could
  not.
- ``rst_reg_n`` during a pending core write: the write is performed once or
  abandoned, and its address and data are not mixed with another access.
- ``rst_reg_n`` and ``rst_core_n`` asserted together during a pending core
  access: the access is abandoned. A write that the core performed before the
  fall is undone by the core reset, so the register holds its reset value.
- ``rst_dac_n`` has no effect on the register port.

Capture stop by a dropped peak
------------------------------

A register write takes effect at the end of one core cycle, its *decode
cycle*. Below, ``s`` is the cycle of a strobe, ``S`` the cycle of the stop
(the cycle of the 1,024th counted write) and ``c`` the decode cycle of a
write. A unit testbench that places ``c`` and ``s`` by core cycle can check
each rule.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - meeting
     - write before (``c < s`` or ``c < S``)
     - same cycle (``c = s`` or ``c = S``)
     - write after (``c > s`` or ``c > S``)
   * - strobe with no count armed, and a ``CTRL`` write
     - the strobe is judged against the written values
     - the strobe is judged against the values before the write, and a write
       that sets ``ENABLE``, ``CAPTURE_RUN`` or ``CAPTURE_ON_DROP`` to 0 keeps
       it from arming
     - the count is armed in ``s``, and the write drops it if it sets one of
       the three to 0
   * - stop and a ``CTRL`` write
     - the write takes effect, and the count is dropped with no stop if it
       sets one of the three to 0
     - ``CAPTURE_RUN`` ends 0 and ``CAPTURE_TRIGGERED`` is set, whatever the
       write holds. Its other bits take effect, ``ENABLE`` and
       ``CAPTURE_ON_DROP`` included
     - ``CAPTURE_RUN`` stays 0 and ``CAPTURE_POINTER`` is not cleared. The
       other bits take effect
   * - stop and a ``STATUS`` write with bit 7 set
     - bit 7 is set in ``S``
     - bit 7 stays set, because the event wins
     - bit 7 is cleared, and ``CAPTURE_RUN`` stays 0
   * - strobe and a ``DROP_COUNT`` clear
     - the strobe arms and is counted
     - the strobe arms, and ``DROP_COUNT`` misses it
     - the strobe arms and is counted before the clear

These need no table:

- A strobe in ``S`` or while a count is armed is only counted. After ``S``,
  ``CAPTURE_RUN`` is 0 and strobes are only counted.
- A ``STATUS`` write does not change whether a strobe arms. It cannot change
  ``ENABLE``, ``CAPTURE_RUN`` or ``CAPTURE_ON_DROP``, and ``CAPTURE_RUN`` is 0
  whenever ``CAPTURE_TRIGGERED`` is 1.
- A ``DROP_COUNT`` clear and the stop do not touch each other.
- ``rst_core_n`` clears ``CAPTURE_ON_DROP``, ``CAPTURE_TRIGGERED``,
  ``CAPTURE_RUN``, ``CAPTURE_POINTER`` and the count. If it falls before the
  edge that ends ``S``, there is no stop. The buffers keep the snapshot, but
  the pointer that locates it is lost.
- ``rst_dac_n`` alone changes nothing here. Capture writes do not depend on
  the FIFO, so an armed count goes on and the stop comes as without the
  reset.
- ``rst_reg_n`` alone changes nothing in the core, and an armed count goes
  on. A pending ``CTRL`` or ``STATUS`` write is performed once or abandoned,
  and if performed it follows the table for its decode cycle.

The core cycle of a register write is not visible at the port. It lies
between the edge at which ``reg_req`` is seen and the ``reg_ack``. A
testbench at the ports therefore accepts these outcomes and no others:

- A ``CTRL`` write that leaves ``ENABLE``, ``CAPTURE_RUN`` and
  ``CAPTURE_ON_DROP`` at 1 (a stale shadow copy), raised while a count is
  armed or after the stop, has one outcome. The stop comes as without the
  write, with ``CAPTURE_RUN`` 0, ``CAPTURE_TRIGGERED`` 1, and the pointer and
  snapshot of the model, and the other bits are as written.
- A ``CTRL`` write that sets one of the three to 0, raised while a count is
  armed, has two. Either it was decoded before ``S``, there is no stop,
  ``CAPTURE_TRIGGERED`` stays 0 and ``CTRL`` reads as written. Or it was
  decoded in or after ``S``, and the outcome is the stop's, with the written
  bits other than ``CAPTURE_RUN``. A write raised after a read has shown the
  stop has only the second.
- A ``CTRL`` write that makes all three 1 while peaks are dropped arms the
  count with the first strobe after its decode cycle. The arming peak is one
  of those whose strobe falls between ``reg_req`` and ``reg_ack``, or else the
  first after the ``reg_ack``. Each candidate gives its own pointer and
  snapshot, and exactly one of them must match. A testbench that places the strobe only through ``pd_data`` widens
  the window by the FIFO transit.
- A ``STATUS`` write of bit 7 raised while a count is armed and before a read
  has shown the stop leaves ``CAPTURE_TRIGGERED`` at 1 or 0. ``CAPTURE_RUN``
  is 0, and the pointer and snapshot are the same in both cases.
- A ``DROP_COUNT`` clear raised near a strobe does not change which peak
  arms. ``DROP_COUNT`` may be one lower, as under `Counters (0x002 to 0x005)`_.
- A capture read follows the rules under `Capture reads and writes`_.

FIFO start, overflow and underflow
----------------------------------

The start, stop and restart sequence is given under `Output port`_. Its
outcomes where events meet:

- ``ENABLE`` set while the previous session is still being cleared: the new
  session starts once both sides are clear. Samples until then are discarded
  and counted.
- ``ENABLE`` cleared: writing stops at that edge. The reader puts out the
  entries it reads before it sees the session end (at most 4) and then lowers
  ``pd_valid``, dropping the rest.
- Overflow: the sample that found the FIFO full is not written and
  ``FIFO_OVERFLOW`` is set. The session ends and restarts.
- Underflow: ``pd_valid`` falls in the cycle after the last entry, and
  ``FIFO_UNDERFLOW`` is set in the core a few cycles later. The session ends
  and restarts. If ``rst_dac_n`` falls before the first ``clk_core`` edge
  after the ``clk_dac`` edge that lowered ``pd_valid``, the underflow may go
  unrecorded. From that edge on it is always recorded. Firmware that resets
  the predistorter takes ``FIFO_UNDERFLOW`` as unknown for an underflow in
  the last ``clk_core`` cycle before the reset.
- Underflow and ``rst_dac_n`` together: the writer stops at the earlier of
  the two stops.

Symbol underrun
---------------

A slot with ``sym_ready`` high and ``sym_valid`` low enters a zero symbol of
ring 0 and increments ``UNDERRUN_COUNT``. A ``sym_valid`` raised outside a
slot waits for the next slot, and one dropped before it is not transferred.

More peaks than CPGs
--------------------

Peaks are taken in sample order. Each takes the lowest-numbered free CPG. A
CPG is free for a peak 64 samples or more after its own. A peak that finds
all CPGs busy is dropped and counted in ``DROP_COUNT``, and the samples
around it are corrected only by the pulses already running. At most
``N_CPG`` peaks are cancelled in any 64 consecutive samples.
