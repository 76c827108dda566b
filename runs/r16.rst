Layout runs of release 1.6
==========================

Release 1.6 is release 1.4's function with ``BASE`` 0x16, laid out again at both grades in
release 1.0's footprint with the capture row moved 20.70 um south, so that the register channel
under the north pins holds 37 whole rows (*cfr plan*, Release 1.6: routing margin on the
full-size block). K1 (75 MHz) and K2 (90 MHz) are the layouts of the release commit, each from
``make r16-layout`` or ``make r16-90-layout`` at 8 threads in about four minutes, and KM is the
metal trial on K1. The trials up to Y1 stop at the global route from which detailed routing
would start (4 threads), and those from N3 on run through detailed routing (5 to 8 threads); runs
of the same settings at different thread counts gave the same overflow (W2 and N3, K12 and K1).
Their electrical figures are from ``signoff run --only electrical``. Overflow is the global router's tracks over the adjusted capacity in that
route, one full global route of the final placement, and every overflowed edge still had free
tracks.

Channel model
-------------

The register channel's height comes from the router's own gcell capacities on R5 and R6 and the
nets' crossings after the scan-mode hold repair (``make r16-channel-derivation``). The model gives
35 and 48 tracks over where R5 and R6 recorded 32 and 39, all horizontal, and sizes the channel at
37 rows with a tenth free. The same count on K1 and K2, at the same stage, before and after:

.. list-table::
   :header-rows: 1

   * - layout, band
     - height
     - worst line
     - supply
     - demand
     - router's use
     - used
     - overflow after the hold repair / before detailed routing
   * - R5, channel
     - 83.12 um
     - x = 1,338.6 um
     - 191
     - 204
     - 197
     - 107%
     - 32 / 25 after global routing (detailed routing cleared it)
   * - R6, channel
     - 83.12 um
     - x = 1,304.1 um
     - 195
     - 207
     - 204
     - 106%
     - 39 / 34
   * - K1, channel
     - 103.82 um
     - x = 1,331.7 um
     - 250
     - 218
     - 214
     - 87%
     - 3 / 3
   * - K2, channel
     - 103.82 um
     - x = 1,242.0 um
     - 227
     - 192
     - 187
     - 85%
     - 2 / 0
   * - R5, band
     - 259.66 um
     - x = 1,255.8 um
     - 575
     - 429
     - 414
     - 75%
     - 0 / 0
   * - R6, band
     - 259.66 um
     - x = 752.1 um
     - 569
     - 440
     - 419
     - 77%
     - 0 / 0
   * - K1, band
     - 238.96 um
     - x = 903.9 um
     - 544
     - 438
     - 435
     - 81%
     - 1 / 7
   * - K2, band
     - 238.96 um
     - x = 696.9 um
     - 553
     - 440
     - 394
     - 80%
     - 5 / 1

The channel's worst line is 87% and 85% used, against 107% and 106% on R5 and R6, and the
band's 81% and 80%, against 75% and 77%. The channel of K1 still has three one-track edges in its
lowest rows above capture buffer 1's east end, where the nets of the capture channel between
buffers 1 and 2 turn into it; K2's is clear.

Trials
------

.. list-table::
   :header-rows: 1

   * - runs
     - change
     - edges over, 75 / 90 MHz
     - where, and what followed
   * - T1
     - release 1.4's netlists, channel of 37 rows, no channel padding
     - 4 / 7
     - channel clear; one track at the band's rows next to the capture and pulse macros' pin
       edges, which were full while the band's middle was half used, and at the strip's corner
   * - T2
     - placement density 0.46
     - 23 / 646
     - the pool sum left the band and the channel between tables 1 and 2 overflowed vertically
   * - T3
     - partial blockages at the band's edges
     - none
     - legalization refused the taps under them
   * - T4
     - soft blockages at the band's edges, spares sited for 160 um
     - 662 / 636
     - as T2
   * - T5
     - spares for 160 um alone
     - 53 / 7
     - vertical at the south mouth of the tables 1-2 channel, the strip's corner
   * - T6
     - placement blocked 20 um below the pulse-row channels' south mouths
     - 3 / 9
     - kept
   * - T7, T8
     - channel padding of release 1.4; one or two sites at the band's pin edges
     - 18 / 5 to 1 / 7
     - the strip's corner at 96 to 100% of its tracks on every run and on R5 and R6
   * - T9
     - the strip's rows cut
     - 5 / 2, 3 / 1
     - kept; the strip's corner clear from here on
   * - T10
     - the capture row's top edge counted as a pin edge, two and three sites
     - 6 / 2, 3 / 1
     - kept, three sites
   * - T11
     - placement blocked above the pulse-row channels' top mouths
     - 24 / 206
     - as T2; dropped
   * - N1
     - release 1.6's netlists
     - 5 / 8, 1 / 22
     - the tables 1-2 channel at 99% of its vertical tracks
   * - N2
     - the pulse-row channels' rows cut
     - 8 / 1, 5 / 9
     - kept: the channel's supply rose from 162 to 189 tracks
   * - V1, V2
     - the capture channels' wire-only rows cut; pin-edge reach 20.7 um
     - 10 / 7, 4 / 6
     - dropped
   * - W1, W2
     - a site of padding for every band cell
     - clock tree failed / 5, 2 / 4
     - kept (W2)
   * - X1, X2
     - 13.8 um squares at the mouth corners
     - 9 / 4, 9 / 6
     - dropped
   * - N3
     - W2 at 8 threads, through detailed routing
     - 2 / 4
     - one and two routing markers: repair buffers on the last sites beside the guard's west
       edge, met1 within spacing of the keep-out's obstruction; the router's own finishing
       step and a plain reroute left them
   * - N4, N5
     - rows cut at the keep-out's corner, or two sites short of the guard's edge
     - 14 / 3 with edges in the channel
     - dropped: any change before placement moves the residue, here into the channel
   * - N6
     - N3 with the keep-out edge cleared after detailed routing
     - 2 / 4
     - 0 routing markers, but sign-off's electrical check failed: the delay line's read data
       carried up to 104 fF against 27.56 fF, since the strip had no row for buffers beside
       its pins, and five nets to table 0's west-edge pins on the 75 MHz grade ran 2 mm round
       the full 4.6 um margin, with 1.71 ns of slew
   * - Y1
     - rows kept in the pulse-row channels' address zones, for spares
     - 3 / 49
     - the tables 1-2 channel over again; dropped
   * - K3
     - half of met2 and met4 taken from the west margin's gcells
     - 74 / 76
     - the side pins can be reached only through the margin; dropped
   * - K4, K5
     - the strip's rows kept under the delay line
     - 11 / 2
     - the delay line's read data still over its capacitance limit
   * - K7
     - the strip's rows kept under the delay line's read pins
     - 4 / 6
     - capacitance met
   * - K7E, K8
     - spare groups not padded; routed repair after detailed routing
     - 4 / 4
     - 90 MHz passes the electrical check; 75 MHz has four pins up to 0.85 ns, on nets
       that cross the pulse row through the channel between tables 0 and 1, and
       ``scan_en`` driving two flops beside its buffer; the routed repair found no limit
       broken on its own extraction
   * - K9, K10, K11
     - a buffer for each input port that drives flops
     - 2 / 5 to 2 / 4
     - K9 and K10 also buffered the clock ports and ``test_mode``, whose constant net behind
       a new buffer got no repair (1.16 ns); K11 left two pins at 0.83 ns on the same
       crossings
   * - K1, K2
     - only the channel between tables 1 and 2 loses its rows
     - 10 / 1
     - electrical check passes on both; three of K1's edges in the channel

The residue sits where the band meets the pulse row above table 1 and where the capture
channels' nets turn into the band or the register channel (runs/r16_congestion.png,
runs/r16_90_congestion.png). The router ends once every overflowed edge still has free tracks,
so the last track at such a place is not worked further, and each change before placement moved
the whole placement and the residue with it. The target of zero is listed in
``signoff/pending`` with these figures, and the stage stops on more edges than the grade lists.
The trials before K1 and K2 show how much each cause weighs: without the channel's 37 rows R5
and R6 carried 32 and 39 tracks in the channel alone.

.. image:: r16_congestion.png

Spares
------

The groups are sited for 160 um with release 1.4's content and are not padded: 40 groups on K1
and 41 on K2, 1.30% and 1.33% of the standard-cell area. Every register is within 171.3 um (K1)
and 169.2 um (K2) of a spare of each type. Three port-0 pins lie beyond 190 um: ``addr0[8]`` of
capture buffer 0 and of tables 0 and 2, the farthest 205.3 um (K1) and 217.0 um (K2), both table
2's, whose west side faces the channel that lost its rows. The west-edge pins cannot come under
191.3 um in this footprint (``scripts/spare_plan.py``), so the 190 um reach is a listed miss.

Metal trial KM
--------------

On K1's routed database (``make r16-metal-layout``), ``METAL`` bit 0 moved from the low to the
high output of its tie cell, and capture buffer 3's read data bit 23 was routed from its read
register's output through ``spare_g38_inv0`` and ``spare_g38_inv1`` to the read multiplexer's pin
``_27985_/B1``. Group g38 is the nearest with two free inverters, 167.6 um from the midpoint of
the register and the pin, which stand 11 um apart in the register channel, so the trial's wire runs
out to the group and back. The script stopped on the first list, which named release 1.4's group
g37, and the list was set to the group it named (``flow/r16/metal_trial.txt``).

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - to the register pin
     - to the multiplexer pin
   * - ``spare_g38_inv0``
     - 1,405.07, 1,899.92
     - 163.3 um
     - 176.5 um
   * - ``spare_g38_inv1``
     - 1,406.91, 1,902.64
     - 158.7 um
     - 171.9 um

Five nets changed: the read data bit, the two new nets between the inverters and to the
multiplexer, the group's tie net and the revision bit. The router added 343.8 um of wire (met1
+200.9, met2 +40.4, met3 +101.2, met4 +1.4), all of it in the register channel. One routing marker
of the first pass was cleared in the next, antennas were clean with no diode, and all 410,354
cells kept their master, place and orientation.

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack, K1 / KM (func)
     - hold slack, K1 / KM
   * - ss_100C_1v60
     - 44.886 / 44.131 ns
     - 2.736 / 3.352 ns
   * - tt_025C_1v80
     - 46.739 / 46.302 ns
     - 1.317 / 1.624 ns
   * - ff_n40C_1v95
     - 47.440 / 47.185 ns
     - 0.782 / 0.973 ns

The path is the register port's read of a capture buffer, from its read register to the
``reg_rdata`` flop, so the two inverters and their 170 um detour cost 0.3 to 0.8 ns of a 44 ns slack; the scan modes
give 10 ns less setup slack and the same hold. The revision tie check reads 0x004B1601 with one
tie per bit, and the spare tie checks pass with the trial's list and report exactly three wrong
inputs on the copy that names the group's first NAND gate in place of the second inverter
(``make check-spares-used-bad-trial``).

Figures of K1, K2 and KM
------------------------

Sign-off and own-check figures follow in the run table (runs/table.rst).
