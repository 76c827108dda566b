Release 1.5, the compact derivative (C1 to C11)
===============================================

The derivative ``cfr_compact`` is release 1.4's 75 MHz block laid out from its
own synthesis (28,912 cells by sign-off's count, ``make compact-synth``) in a 2,300.00 by 1,999.20 um
die with release 1.0's keep-out. The floorplan was derived in the plan
(*cfr plan*, Release 1.5) and then set on the congestion map. Every run went from
the floorplan to GDS with the stock flow and the derivative's hooks
(``make compact-layout``); a layout took 1.5 to 4 minutes. Trials ran at four
threads, three side by side, from a copy of the generator with one setting
changed; C9 and C10 ran at the eight threads of the build.

Global placement draws with one fixed seed, and the overflow that a setting
leaves moved by a factor of ten between draws (C2). Each idea after C2 was
therefore judged over up to three draws, the flow's own and global placement
seeds 7 and 11, and an idea was kept only where it lowered the overflow over
all of them.

First layout (C1)
-----------------

The plan's first arrangement had three capture buffers spread evenly under
the register channel (channels of 120.5 um), table 2 flush with the west edge,
the fourth capture buffer centred in row M, and the register pins west of
``clk_core``. It met timing with +1.73 ns in the flow and routed with 0 DRC, but
global routing left 11 tracks of overflow on 10 gcell edges, 16 on 14 after the
scan-mode hold repair::

    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
    violation type: Horizontal congestion
        comment: capacity:14 usage:17 congestion:3
        bbox = (800.4000, 1455.9000) - (807.3000, 1462.8000) on Layer -

Every overflowed edge lay at the south mouth of the channel between capture
buffers 0 and 1, at the north-west corner of the fourth capture buffer, or
along another macro edge. The register port, the bridge and the capture read
multiplexer sit in the register channel over capture buffer 0, the
configuration registers and the shaper sit in the band between rows M and N,
and their nets all crossed that one channel, where the placer had also filled
the address zone with 240 repair buffers of the passing nets.

Trials (C2 to C8)
-----------------

Overflow in tracks after global routing and after the scan-mode hold repair,
with the flow's worst setup slack (ns), for the flow's draw and seeds 7 and
11 where run:

.. list-table::
   :header-rows: 1

   * - run
     - change from the one before
     - overflow, flow's draw
     - seed 7
     - seed 11
     - slack
   * - C2
     - bands 330/110 and 320/100 um (datapath, register), placement density
       0.40, 0.45 and 0.50
     - 1 to 213 tracks over seven layouts
     -
     -
     - +0.13 to +1.81
   * - C3
     - row N channels 150/90 um, free of cells below their mouths, blocked
       whole, or with a 25% density cap in the address zone
     - 194; 21; 10; placement failed (DPL-0033, taps under the cap)
     -
     -
     - +1.11; -0.05; +1.08
   * - C4
     - cells kept off a 10 or 16 um ring round the macros
     - 6; 6
     - 14
     -
     - +1.49; +1.60
   * - C5
     - register pins over capture 1; ``sym_`` pins in the upper band; row M
       with a 305 um corridor at the west edge; capture 3 over the guard
     - 38; 34; 146; 55
     - 249; 15; 51; 15
     - 13; 46
     - worse in each
   * - C6
     - register pins over row N's east channel; with the 10 um ring; with table 2
       30 um off the west edge; with capture 3 moved east (split 0.7)
     - 16; 2; 5; 8
     - 13; 5; 4
     - 11; 8; 11
     - +1.24 to +1.66
   * - C7
     - row N channels 60/181 um with the wide one blocked up to 200 um; the
       register channel 124 um, the datapath band 346 um; 30 um over the north
       mouths of row N; table 2 60 um off the west edge; 30 um squares round
       every macro corner
     - 5 (K1); 5 (L1)
     - 5 (K3); 2 (L2)
     - 2 (L3)
     - +1.23 to +1.66
   * - C8
     - the 16 um ring on C7 (L1)
     - 0, then 2
     - 5
     -
     - +1.35 / +1.56

Three kinds of change made things worse, and each showed why. Moving the
register pins over capture buffer 1 (C5) left the bridge over the narrow
channel's side. A corridor at the west edge of row M (C5) was left empty by the
placer, which kept the shaper and configuration registers between rows M and
N. A datapath band of 320 um (run O1) pushed the cancellation against the
guard's north-west corner, 322 tracks. Channels over 130 um wide that were not
blocked filled with cells (C3), and narrow strips left by a 30 um offset of
table 2 gave the spare cells no free rows (``FLW-0108``).

What held over all draws was to spread the register channel's traffic over
both channels of row N, with the register pins over the wide one, and to keep
cells off the macro edges, corners and channel mouths where the routes turn.
On C8 global routing ended clean, and the scan-mode hold repair's 78 buffers
and their incremental routes left two edges over by one track: one in the band
above capture buffer 3 (configuration nets) and one under capture buffer 1's
south-east corner (clock nets).

Global route before detailed routing (C9, C10)
----------------------------------------------

The router's own message after the hold repair names the cause::

    [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 7 tracks.
    Incremental routing reroutes only the nets that change, so most of this overflow will remain
    ... Run global_route to remove it.

The derivative's detailed-routing hook (``flow/compact/pre_detail_route.tcl``)
therefore routes every net again globally from the final placement and stops
the stage if any edge overflows. C9 did this with the flow's timing weights and
stopped, which shows the stop working::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [ERROR FLW-0120] 1 gcell edges overflow before detailed routing

The critical nets kept their short ways round the corners. C10 routes without
timing weights (timing was repaired on the earlier routes and is judged on the
extracted layout) and reaches no overflow at all::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-0102] Start extra iteration 5/50
    Total          1226812        274311           22.36%             0 /  0 /  0
    [INFO FLW-0121] global routes rebuilt with no overflow before detailed routing
    [INFO DRT-0199]   Number of violations = 0.

Spares and output hold (C11)
----------------------------

C10's whole sign-off run passed every check but two, and its own checks but
one (the rebuilt east-pin list was not yet built and the record had no row,
which the next run settles)::

    FAIL  slack        71 of 72 items passed, 720 s
            fail output_hold/func/ff_n40C_1v95: -0.060258 ns (at least 0),
            u_out_fifo.pd_data[12]$_DFFE_PP0P_/Q to pd_data[12]; 4 of 75 endpoints miss, by 0.2321 ns in all
    FAIL port-0 pin u_capture.g_buffer[0].u_sram.u_macro/addr0[8] is 216.1 um from the nearest
         sky130_fd_sc_hd__a21oi_1, over 200 um
    SPARES FAIL: 10 faults

The output holds are timed against the clk_dac register of mean arrival,
which sign-off picks on its own extraction (``u_out_fifo.pd_data[17]``, 0.388 ns
at ff). The four FIFO flops share its leaf, so the check asks their
clock-to-output paths for 0.45 ns, which they missed by up to 0.06 ns where the
flow, with its estimated latencies, had them met. The derivative's hook before
detailed routing repairs the clk_dac paths once more with 0.25 ns more hold
uncertainty (102 buffers on C11).

Capture buffer 0 and table 0 stand on the west core edge, and their port-0
address pins are on their west sides 140 to 190 um from the nearest row. The
spare groups for those pins were packed in the rows next to the macros, and
legalization moved them out of the rings and corner squares, 20 to 30 um
further. The derivative's hooks record where the spares within 60 um of the
west edge were packed and put them back after legalization, each on the free
sites nearest that place with a site clear on each side; the farthest spare
type from a port-0 pin is then 196.6 um.

Both changes move cells after global placement, and the global route before
detailed routing found two edges over by one track on C11, at the north-west
corner of capture buffer 3 and the south mouth of row N's east channel, where
C7 and C8 had overflowed too. The hook padded the 19 cells within 20 um of
them, legalized and routed again::

    [INFO FLW-0125] round 1: 2 gcell edges overflow, 19 cells near them padded
    [INFO FLW-0121] global routes rebuilt with no overflow before detailed routing
    [INFO DRT-0199]   Number of violations = 0.

The same padding needed two rounds on a trial that fixed the spares in place
right after packing instead, and the check had stopped the stage on four trials
of these changes without the padding. C11 is the derivative's layout (doc/layout_compact.png,
and runs/congestion_compact.png for the map after the scan-mode hold repair,
before the last global route).

Derivation against the layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - derived in the plan
     - C11
   * - utilization of the placeable core, synthesized / placed
     - 62.6% (about 63% expected at 4.6 mm2)
     - 62.7% / 64.6% (floorplan check)
   * - clk_core reach and insertion at ss
     - 2.77 mm, 3.14 ns budget
     - 3.262 ns, skew 0.302 ns (clock report)
   * - global-route overflow before detailed routing
     - 0, channels sized from their crossings
     - 16 on C1; 2 after the scan-mode hold repair on C11, 0 after the last global route
   * - register channel
     - 130 um for 80 pins and three read ports
     - no overflow there on C11 (release 1.4's R5: 32 tracks)

The channels held what the derivation gave them; the overflow came from macro
corners and from the two mouths of row N, which the derivation did not count,
and from buffers added after global routing.

