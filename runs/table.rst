Runs
====

Every run that reached a stage of the flow, newest last. Timing is func mode with the SDC's 5%
derates (10% on the SRAMs) and the locked uncertainty: setup at ss_100C_1v60, hold at
ff_n40C_1v95, from flow/report_timing.tcl unless marked (6r: the flow's final report). Overflow
is the global router's tracks over the adjusted capacity, all on edges that still had free
tracks. Area is standard cells plus macros from the final report. L2 to L9 used the RTL at
N_CPG = 4 (27,547 cells), L10 onwards N_CPG = 5 (28,712 cells, eight macros), and L21 the
capture fix of commit ``070840c`` (28,856 cells by sign-off's count). G1 and G2 are the 90 MHz
grade of release 1.2 and G3a, G3b and G3 that of release 1.3, timed at 11.111 ns. E1 and E2 are
the ECOs of releases 1.1 and 1.3. R1 to R6 are release 1.4's layouts of both grades, Q1 to Q5 its
trials to global routing, and M1 its metal-only trial (runs/r14.rst). C1 to C10 are the compact
derivative of release 1.5 (runs/compact.rst); C2 to C8 group its trials, each over up to three
placement draws. K1 and K2 are release 1.6's layouts of both grades and KM its metal trial; T1
to T11, N1 to N6, V, W, X, Y1 and K3 to K11 group its trials (runs/r16.rst). Peak memory counts every process of a run together and was recorded from
release 1.5 on, with the wall time; earlier rows say not recorded.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - hold WNS (ns) / buffers
     - overflow
     - DRC
     - area (um2)
     - record
     - peak memory / time
   * - S1
     - synthesis, N_CPG 3, 4, 5
     - +0.03, +0.04, +0.02 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 264,655 / 278,178 / 290,928 cells only
     - synth_ncpg.rst
     - not recorded
   * - L2
     - placement
     - +0.943
     - 0
     - ideal clocks
     - 142
     - n/a
     - 2,252,000
     - placement.rst
     - not recorded
   * - L3
     - clock tree, trunk
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_tree.rst
     - not recorded
   * - L4
     - GDS, trunk with tap buffers and padding
     - +1.39 (6r)
     - 0
     - 324 buffers
     - 135
     - 0
     - 2,314,108
     - clock_tree.rst
     - not recorded
   * - L5s
     - final, tree builder
     - +1.68 (6r)
     - 0
     - 69 buffers
     - n/a
     - 0
     - n/a
     - clock_tree.rst
     - not recorded
   * - L8
     - GDS, trunk without tap buffers
     - +0.687
     - 0
     - +0.090 / 234
     - 153
     - 0
     - 2,294,813
     - clock_tree.rst
     - not recorded
   * - L10
     - GDS, N_CPG 5, pulse row R0, trunk
     - +1.78
     - 0
     - 251 buffers
     - 1,210
     - 0
     - n/a
     - macro_row.rst
     - not recorded
   * - L11
     - route, pulse row MX, trunk
     - +1.10 (6r)
     - 0
     - 277 buffers
     - 810
     - 0
     - n/a
     - macro_row.rst
     - not recorded
   * - L12
     - GDS, MX, tree builder
     - +1.04
     - 0
     - +0.110 / 107
     - 417
     - 0
     - n/a
     - macro_row.rst
     - not recorded
   * - L13
     - GDS, sym_ pins moved, repair after global route
     - +0.675
     - 0
     - +0.117 / 96
     - 185
     - 0
     - 2,594,339
     - macro_row.rst
     - not recorded
   * - L15
     - GDS, scan-mode hold repair, chain order, port buffers
     - +0.902
     - 0
     - +0.088 (sign-off, all modes and corners) / 214
     - 174
     - 0
     - n/a
     - scan_timing.rst
     - not recorded
   * - L16
     - GDS, every chain ends in clk_core
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - n/a
     - signoff.rst
     - not recorded
   * - L17
     - GDS, clock-reach blockages removed; whole sign-off PASS
     - +1.270 (placed +0.527)
     - 0
     - +0.064 (sign-off, all modes and corners) / 190
     - 276
     - 0
     - 2,557,729 (375,247 cells)
     - signoff.rst
     - not recorded
   * - L18
     - GDS, east channel 120 um, clock-buffer tree, 0.3 ns skew bound
     - +1.08 (6r)
     - 0
     - n/a
     - 71
     - 0
     - n/a
     - congestion.rst
     - not recorded
   * - L18b to L18g45
     - GDS, tree settings and placement density, one at a time
     - +0.32 to +1.62 (6r)
     - 0
     - n/a
     - 63 to 581
     - 0
     - n/a
     - congestion.rst
     - not recorded
   * - L19, L19r
     - GDS, pulse-row channels 80 um, east channel 100 um; L19r with R0 tables
     - +1.53, +1.36 (6r)
     - 0
     - n/a
     - 57, 265
     - 0
     - n/a
     - congestion.rst
     - not recorded
   * - L20
     - GDS, channel mouths blocked; whole sign-off, timing and decks passed
     - +0.94 (6r); sign-off +1.108
     - 0
     - +0.089 (sign-off) / 291
     - 15
     - 0
     - 2,553,011 (370,530 cells)
     - signoff.rst
     - not recorded
   * - L21
     - GDS, capture fix, delay line MX; whole sign-off PASS
     - +1.60 (6r); sign-off +1.703
     - 0
     - +0.080 (sign-off, all modes and corners) / 214
     - 52
     - 0
     - 2,562,561 (380,080 cells)
     - signoff.rst, congestion.rst
     - not recorded
   * - L21w
     - GDS, pulse-row channels 100 um, east channel 80 um (not adopted)
     - -0.04 (6r)
     - n/a
     - n/a
     - 1,170
     - 1
     - n/a
     - congestion.rst
     - not recorded
   * - E1
     - release 1.1 ECO on L21: 300 cells added, 71 removed, none moved; GDS, whole sign-off
     - sign-off +1.702
     - 0
     - +0.080 (sign-off, all modes and corners) / 215
     - 50
     - 0
     - 2,564,382 (381,900 cells)
     - eco1.rst
     - not recorded
   * - G1
     - release 1.2 (90 MHz) from release 1.1's RTL: synthesis at 11.111 ns, medium effort,
       release 1.0's floorplan script; GDS
     - +1.00 (6r); sign-off slack group +1.050
     - 0
     - +0.072 (sign-off slack group) / n/a
     - 286
     - 0
     - 2,627,091 (6r)
     - grade90.rst
     - not recorded
   * - G2
     - as G1, synthesis at high effort (29,570 cells); GDS, whole sign-off
     - +0.99 (6r); sign-off +1.119
     - 0
     - +0.088 (sign-off, all modes and corners) / 258
     - 36
     - 0
     - 2,568,407 (385,925 cells)
     - grade90.rst
     - not recorded
   * - G3a
     - release 1.3's RTL at 11.111 ns with G2's script and settings; GDS, whole sign-off FAIL
       (slew behind test_mode)
     - sign-off +0.564
     - 0
     - +0.089 (sign-off) / n/a
     - 106
     - 0
     - 2,566,766 (384,285 cells)
     - grade90.rst
     - not recorded
   * - G3b
     - as G3a, test_mode's case lifted for the last design repair; every sign-off group passes,
       flag ordering margin -0.085 ns at tt
     - sign-off +0.572
     - 0
     - +0.089 (sign-off, all modes and corners) / 271
     - 106
     - 0
     - 2,566,766 (384,285 cells)
     - grade90.rst
     - not recorded
   * - E2
     - release 1.3 ECO on E1: 270 cells added, 101 removed, none moved; GDS, whole sign-off PASS
     - sign-off +1.680
     - 0
     - +0.079 (sign-off, all modes and corners) / 222
     - n/a (167 congested edges after the incremental routes)
     - 0
     - 2,566,868 (384,387 cells)
     - eco2.rst
     - not recorded
   * - G3
     - as G3b with the flag at the reset synchronizer (commit ``eb085ff``); GDS, whole sign-off
       PASS, ordering margin +0.620 ns at ff
     - sign-off +0.978
     - 0
     - +0.080 (sign-off, all modes and corners) / 315
     - 137
     - 0
     - 2,575,611 (393,130 cells)
     - grade90.rst
     - not recorded
   * - Q1
     - global route, G3's netlist with soft blockages in the pulse channels' middles and at the keep-out corner (90 MHz, 4 threads)
     - n/a
     - n/a
     - n/a
     - 51
     - n/a
     - n/a
     - r14.rst
     - not recorded
   * - R1
     - GDS, release 1.4's netlist at 90 MHz with Q1's blockages, no spares
     - +0.51 (6r)
     - 0
     - n/a
     - 31 / 47
     - 0
     - n/a
     - r14.rst
     - not recorded
   * - Q2
     - global route, R1 with one site of padding in the register channel
     - n/a
     - n/a
     - n/a
     - 20
     - n/a
     - n/a
     - r14.rst
     - not recorded
   * - Q3
     - global route, R1 with two sites of padding
     - n/a
     - n/a
     - n/a
     - 43
     - n/a
     - n/a
     - r14.rst
     - not recorded
   * - R2
     - GDS, release 1.4's netlist at 75 MHz with Q2's settings
     - +1.77 (6r)
     - 0
     - n/a
     - 109 / 122
     - 1 (met1 spacing at the keep-out edge)
     - n/a
     - r14.rst
     - not recorded
   * - Q4, Q5
     - global route, soft blockage over the strip between the keep-out and the delay line, 75 and 90 MHz
     - n/a
     - n/a
     - n/a
     - 14, 24
     - n/a
     - n/a
     - r14.rst
     - not recorded
   * - R3, R4
     - GDS, Q4's settings, no spares, 75 and 90 MHz
     - +1.48, +0.44 (6r)
     - 0
     - n/a
     - 14 / 16, 24 / 30
     - 0
     - n/a
     - r14.rst
     - not recorded
   * - R5
     - GDS with 38 spare groups, 75 MHz; whole sign-off PASS; release 1.4's 75 MHz layout
     - sign-off +1.531
     - 0
     - +0.085 (sign-off, all modes and corners) / 219
     - 25 / 32
     - 0
     - 382,232 cells
     - r14.rst
     - not recorded
   * - R6
     - GDS with 39 spare groups, 90 MHz; whole sign-off PASS; release 1.4's 90 MHz layout
     - sign-off +0.558
     - 0
     - +0.088 (sign-off, all modes and corners) / 412
     - 34 / 39
     - 0
     - 395,350 cells
     - r14.rst
     - not recorded
   * - M1
     - metal-only trial on R5: METAL bit 0 moved to the tie's high output, one net rerouted; whole sign-off PASS
     - sign-off +1.531
     - 0
     - +0.085 (sign-off)
     - n/a (one net routed incrementally)
     - 0
     - as R5
     - r14.rst
     - not recorded
   * - C1
     - GDS, compact derivative, first floorplan of the plan
     - +1.73 (6r)
     - 0
     - n/a
     - 11 / 16
     - 0
     - n/a
     - compact.rst
     - not recorded / 1.5 min
   * - C2 to C8
     - GDS, 47 trials of the floorplan over up to three placement draws, four threads
     - -0.05 to +1.81 (6r)
     - 0
     - n/a
     - 0 to 1,012 after the hold repair; C8: 0 / 2
     - 0 to 3
     - n/a
     - compact.rst
     - not recorded / 2 to 4 min, three side by side
   * - C9
     - detailed routing, C8 with a full timed global route first; stopped by its overflow check
     - n/a
     - n/a
     - n/a
     - 0 / 2, 1 after the new global route
     - n/a
     - n/a
     - compact.rst
     - not recorded / 1.5 min
   * - C10
     - GDS, untimed full global route before detailed routing; sign-off FAIL (output hold at ff, -0.060), spare report FAIL (216.1 um)
     - sign-off +1.391
     - 0
     - -0.060 (sign-off)
     - 0 / 2, 0 after the new global route
     - 0
     - 384,290 cells
     - compact.rst
     - layout 1.3 GiB / 1.6 min (eight threads); sign-off 13.7 GiB / 31.8 min
   * - C11
     - GDS, C10 with the edge spares put back, clk_dac hold repaired again and one round of padding before detailed routing; release 1.5's layout
     - +1.10 (6r)
     - 0
     - n/a / 102 more
     - 0 / 2, 2 then 0 after the new global routes
     - 0
     - n/a
     - compact.rst
     - layout 1.6 min (eight threads)
   * - T1 to T11
     - trials to the global route before detailed routing, release 1.4's netlists, channel of 37 rows
     - n/a
     - n/a
     - n/a
     - 1 to 662 edges before detailed routing
     - n/a
     - n/a
     - r16.rst
     - not recorded
   * - N1 to N6, V, W, X, Y1, K3 to K11
     - trials with release 1.6's netlists; N3 on, through detailed routing and the electrical check
     - n/a
     - n/a
     - n/a
     - 1 to 76 edges before detailed routing
     - 0 to 2
     - n/a
     - r16.rst
     - not recorded
   * - K1
     - GDS with 40 spare groups, 75 MHz; whole sign-off PASS with --record; release 1.6's 75 MHz layout
     - sign-off +1.812
     - 0
     - +0.076 (sign-off, all modes and corners) / 292
     - 2, 4 after the hold repair / 10 before detailed routing
     - 0
     - 398,666 um2 cells
     - r16.rst
     - 18.5 GiB / 26.0 min (sign-off)
   * - K2
     - GDS with 41 spare groups, 90 MHz; whole sign-off PASS with --record; release 1.6's 90 MHz layout
     - sign-off +0.827
     - 0
     - +0.093 (sign-off, all modes and corners) / 314
     - 7, 7 after the hold repair / 1 before detailed routing
     - 0
     - 399,905 um2 cells
     - r16.rst
     - 18.7 GiB / 26.4 min (sign-off)
   * - KM
     - metal-only trial on K1: METAL bit 0 to the tie's high output, a read data bit through two spare inverters; whole sign-off PASS with --record
     - sign-off +1.812
     - 0
     - +0.076 (sign-off)
     - n/a (touched nets routed incrementally)
     - 0
     - as K1
     - r16.rst
     - 16.1 GiB / 22.9 min (sign-off)


Sign-off runs
-------------

Peak memory of every process of a whole sign-off run together, and its wall time, at four
threads. Three ran side by side in release 1.5's release run and at most two in release 1.5.1's,
so their times are longer than a run alone.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - peak memory
     - time
   * - cfr_compact
     - C10, working checkout, beside view builds
     - 13.7 GiB
     - 31.8 min
   * - cfr_compact
     - C11 with --record, working checkout, beside view builds
     - 13.0 GiB
     - 33.5 min
   * - cfr_compact, slack group only
     - C11's view set
     - 5.7 GiB
     - 2.9 min
   * - cfr_compact
     - release 1.5's release run (cf717be)
     - 11.5 GiB
     - 30.2 min
   * - cfr
     - release 1.5's release run (cf717be)
     - 16.2 GiB
     - 38.0 min
   * - cfr_90
     - release 1.5's release run (cf717be)
     - 15.5 GiB
     - 39.0 min
   * - cfr_r14
     - release 1.5's release run (cf717be)
     - 18.7 GiB
     - 37.6 min
   * - cfr_eco1
     - release 1.5's release run (cf717be)
     - 15.4 GiB
     - 40.6 min
   * - cfr_r14_90
     - release 1.5's release run (cf717be)
     - 17.6 GiB
     - 39.1 min
   * - cfr_eco2
     - release 1.5's release run (cf717be)
     - 16.4 GiB
     - 42.3 min
   * - cfr_r14_metal
     - release 1.5's release run (cf717be)
     - 18.6 GiB
     - 38.3 min
   * - cfr_compact
     - release 1.5.1's release run (9866aa9), at most two side by side
     - 13.6 GiB
     - 31.1 min
   * - cfr
     - release 1.5.1's release run (9866aa9), at most two side by side
     - 20.0 GiB
     - 32.9 min
   * - cfr_eco1
     - release 1.5.1's release run (9866aa9), at most two side by side
     - 18.3 GiB
     - 36.4 min
   * - cfr_90
     - release 1.5.1's release run (9866aa9), at most two side by side
     - 18.8 GiB
     - 37.2 min
   * - cfr_eco2
     - release 1.5.1's release run (9866aa9), at most two side by side
     - 18.8 GiB
     - 34.6 min
   * - cfr_r14
     - release 1.5.1's release run (9866aa9), at most two side by side
     - 14.4 GiB
     - 34.4 min
   * - cfr_r14_90
     - release 1.5.1's release run (9866aa9), at most two side by side
     - 17.6 GiB
     - 36.8 min
   * - cfr_r14_metal
     - release 1.5.1's release run (9866aa9), at most two side by side
     - 17.5 GiB
     - 33.1 min
   * - cfr_r16
     - K1, working checkout, beside cfr_r16_90; proportional set size (resident sum 16.6 GiB)
     - 16.5 GiB
     - 23.6 min
   * - cfr_r16_90
     - K2, working checkout, beside cfr_r16; proportional set size (resident sum 17.3 GiB)
     - 17.2 GiB
     - 23.7 min
   * - cfr_r16
     - K1 with --record, beside cfr_r16_90 and a CI run; proportional set size (resident sum 18.7 GiB)
     - 18.5 GiB
     - 26.0 min
   * - cfr_r16_90
     - K2 with --record, beside cfr_r16 and a CI run; proportional set size (resident sum 18.8 GiB)
     - 18.7 GiB
     - 26.4 min
   * - cfr_r16_metal
     - KM with --record, beside cfr_r16 --release; proportional set size (resident sum 16.2 GiB)
     - 16.1 GiB
     - 22.9 min
   * - cfr_r16
     - K1 with --release, beside cfr_r16_metal
     - not measured
     - 22 min
   * - cfr_r16_90
     - K2 with --release, beside cfr
     - not measured
     - 21 min
   * - cfr
     - L21, working checkout, beside cfr_r16_90 --release; proportional set size (resident sum 16.6 GiB)
     - 16.4 GiB
     - 17.3 min
   * - cfr_eco1
     - E1, working checkout, beside cfr_90; proportional set size (resident sum 17.1 GiB)
     - 17.1 GiB
     - 22.0 min
   * - cfr_90
     - G3, working checkout, beside cfr_eco1 and cfr_eco2; proportional set size (resident sum 16.3 GiB)
     - 16.2 GiB
     - 21.9 min
   * - cfr_eco2
     - E2, working checkout, beside cfr_90; proportional set size (resident sum 16.3 GiB)
     - 16.3 GiB
     - 21.1 min
