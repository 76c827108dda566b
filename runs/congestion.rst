Global-route overflow and the clock-tree settings (L18 to L21)
==============================================================

Run L17 reached detailed routing with 276 overflowed tracks on 263 gcell
edges. Detailed routing closed them, but the next netlist could not be
expected to (*cfr design review*, B5). Runs L18 to L20 found the cause, fixed
it in the floorplan, and in the same series set the clock-tree builder to a
designed configuration in place of its stock settings. Every run is the
whole flow from the floorplan to the GDS, on the netlist of RTL ``42f130f``
up to L20 and on that of the capture fix (commit ``070840c``) from L21,
with 8 threads (L18a to L18f used 4; L18e repeated with 8 gave the same
result to the last digit). Overflow is the global router's figure after the
scan-mode hold repair on the global routes, just before detailed routing.

These runs were judged at global route and on the flow's own final timing (the run table). The
whole sign-off run on L21, with its worst setup path per clock at ss and worst hold path per
mode at ff, is recorded in runs/signoff.rst.

Cause
-----

The L17 congestion map (overflowed gcell edges drawn over the placement with
``make layout-congestion``) showed almost all of the overflow in one place:
the 60 um channel between pulse table 2 and the delay line, from end to end,
with every gcell 1 to 2 tracks over its vertical capacity, and at the
channel's south mouth next to the keep-out corner. That channel is the only
path on the east side between the middle band (shaper, detector, error
unit) and the band south of the pulse row (CPGs, cancellation, FIFO), and
the delay line's pins and the error unit's cells sat in it as well. The
port-0 detours of review item A1.3 were not the cause: the other two pulse
channels carried a few overflowed edges only.

Fixes, in the order tried
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks / edges)
     - ``clk_core`` latency at CTS, ss
     - flow setup WNS
   * - L17
     - reference
     - 276 / 263
     - 2.64 to 2.68 ns
     - +1.27 ns
   * - L18
     - east channel 120 um; tree from clock buffers and clock inverters,
       16x root, clusters of 24 within 60 um, 0.3 ns skew bound, 0.2 ns
       sink slew
     - 71 / 70
     - 3.32 to 3.45 ns
     - +1.08 ns
   * - L18b
     - L18 tree, but the builder's own cells
     - 280 / 267
     - 4.02 to 4.26 ns
     - +0.66 ns
   * - L18c
     - L18b without the sink-slew aim
     - 330 / 311
     - 3.05 to 3.17 ns
     - +1.04 ns
   * - L18d
     - stock tree settings
     - 125 / 100
     - 2.90 to 2.95 ns
     - +0.32 ns
   * - L18e
     - 0.3 ns skew bound only
     - 174 / 154
     - 2.88 to 2.98 ns
     - +1.07 ns
   * - L18g
     - inverter pairs (``inv`` 4 to 16, ``clkinv`` 4 to 16), 0.3 ns skew
       bound
     - 384 / 356
     - 2.27 to 2.32 ns
     - +1.18 ns
   * - L18g50
     - L18g, placement density 0.50 in place of 0.60
     - 63 / 55
     - 2.65 to 2.71 ns
     - +1.62 ns
   * - L19
     - L18g50, pulse-row channels 80 um, east channel 100 um
     - 57 / 54
     - 2.42 to 2.49 ns
     - +1.53 ns
   * - L19r
     - L19 with the pulse tables R0
     - 265 / 207
     - 2.55 to 2.60 ns
     - +1.36 ns
   * - L20
     - L19, last 40 um of each channel mouth blocked
     - 15 / 14
     - 2.44 to 2.52 ns
     - +0.94 ns
   * - L21 (first)
     - L20 settings on the netlist with the capture fix
     - 360 / 312
     - 2.44 to 2.48 ns
     - +1.15 ns
   * - L21t
     - the placer's congestion aim at 0.9 of capacity in place of 1.0
     - 186 / 148
     - n/a
     - +0.92 ns
   * - L21
     - delay line mirrored (MX)
     - 52 / 50
     - 2.49 to 2.57 ns
     - +1.60 ns

- The wide east channel removed the L17 hot spot at once (L18). With the
  placement density at 0.60, however, the placer then packed the whole
  datapath into the middle band and left the band south of the pulse row
  empty, and the middle band overflowed instead. At 0.50 the CPGs,
  cancellation and FIFO went back south of the pulse row (L18g50).
- The remaining overflow sat at the top mouths of the channels between the
  mirrored pulse tables, 1 to 3 tracks over on vertical edges. The side
  address, select and clock pins of both neighbours lie in the top 200 um
  of each channel, where logic may stand, and the cells right at the mouth
  took the tracks of the nets entering the channel. Widening the channels to
  80 um helped little (L19). Blocking the last 40 um at every channel mouth,
  while keeping the rest of the address zone open, brought the overflow to
  15 tracks (L20). Turning the tables back to R0 moved the pins away from the
  middle band and more than quadrupled it (L19r).
- The tree settings changed the overflow too, through the placement repair
  around the tree. The clock-buffer tree of L18 and the sink-slew aim of
  L18b added 0.7 to 1.6 ns of insertion. Inverter pairs with only a skew
  bound gave the shortest tree (L18g), and we kept them.

- The capture fix changed ten cells, and the same settings then overflowed
  by 360 tracks (L21, first run). Nearly all of it sat at the south mouth of
  the east channel, next to the keep-out corner. The nets there were the
  delay line's read data on their way to ``cfr_cancel``: in R0 the delay
  line's read port is on its north edge, facing the middle band, and its
  write port on the south edge, facing away from the shaper (*cfr design
  review*, A1.4). A tighter congestion aim in the placer moved some of it
  but not the cause (L21t). Mirroring the delay line puts its read port on
  the south edge next to ``cfr_cancel`` and its write port on the north
  edge, and the overflow fell to 52 tracks (L21), with 0.45 ns more setup
  slack.

Left over
---------

L21 has 52 tracks over on 50 edges, all with free tracks, and detailed
routing ended with 0 violations. Of the 47 entries in the congestion report,
19 lie at the top of the channel between pulse tables 1 and 2, where the
address pins of both neighbours meet the CPGs' address drivers, 22 in the
north channel around the ``clk_core`` pin, where the capture buffers'
port-1 data (128 bits) meets the register port, and 6 in the middle band.
No edge is more than three tracks over. We left them, for three reasons
found in runs after L21. A north channel of 100 um leaves no room in the
middle band for the ``sym_`` pins west of pulse table 0, and the floorplan
script refuses it. Pulse-row channels of 100 um with an 80 um east channel
(L21w) overflowed by 1,170 tracks on 1,061 edges and missed setup by
0.04 ns, as the placer packed the middle band again. And the runs above show
that the overflow moves by tens to hundreds of tracks from one netlist or
setting to the next, so a figure near zero on one netlist would not hold on
the next.

.. image:: congestion.png
   :width: 640

The picture is the L21 placement with the overflowed edges in red, drawn
by ``flow/picture.py`` from the routed DEF and the global router's last
congestion report.
