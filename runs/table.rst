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
trials to global routing, and M1 its metal-only trial (runs/r14.rst).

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
   * - S1
     - synthesis, N_CPG 3, 4, 5
     - +0.03, +0.04, +0.02 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 264,655 / 278,178 / 290,928 cells only
     - synth_ncpg.rst
   * - L2
     - placement
     - +0.943
     - 0
     - ideal clocks
     - 142
     - n/a
     - 2,252,000
     - placement.rst
   * - L3
     - clock tree, trunk
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_tree.rst
   * - L4
     - GDS, trunk with tap buffers and padding
     - +1.39 (6r)
     - 0
     - 324 buffers
     - 135
     - 0
     - 2,314,108
     - clock_tree.rst
   * - L5s
     - final, tree builder
     - +1.68 (6r)
     - 0
     - 69 buffers
     - n/a
     - 0
     - n/a
     - clock_tree.rst
   * - L8
     - GDS, trunk without tap buffers
     - +0.687
     - 0
     - +0.090 / 234
     - 153
     - 0
     - 2,294,813
     - clock_tree.rst
   * - L10
     - GDS, N_CPG 5, pulse row R0, trunk
     - +1.78
     - 0
     - 251 buffers
     - 1,210
     - 0
     - n/a
     - macro_row.rst
   * - L11
     - route, pulse row MX, trunk
     - +1.10 (6r)
     - 0
     - 277 buffers
     - 810
     - 0
     - n/a
     - macro_row.rst
   * - L12
     - GDS, MX, tree builder
     - +1.04
     - 0
     - +0.110 / 107
     - 417
     - 0
     - n/a
     - macro_row.rst
   * - L13
     - GDS, sym_ pins moved, repair after global route
     - +0.675
     - 0
     - +0.117 / 96
     - 185
     - 0
     - 2,594,339
     - macro_row.rst
   * - L15
     - GDS, scan-mode hold repair, chain order, port buffers
     - +0.902
     - 0
     - +0.088 (sign-off, all modes and corners) / 214
     - 174
     - 0
     - n/a
     - scan_timing.rst
   * - L16
     - GDS, every chain ends in clk_core
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - n/a
     - signoff.rst
   * - L17
     - GDS, clock-reach blockages removed; whole sign-off PASS
     - +1.270 (placed +0.527)
     - 0
     - +0.064 (sign-off, all modes and corners) / 190
     - 276
     - 0
     - 2,557,729 (375,247 cells)
     - signoff.rst
   * - L18
     - GDS, east channel 120 um, clock-buffer tree, 0.3 ns skew bound
     - +1.08 (6r)
     - 0
     - n/a
     - 71
     - 0
     - n/a
     - congestion.rst
   * - L18b to L18g45
     - GDS, tree settings and placement density, one at a time
     - +0.32 to +1.62 (6r)
     - 0
     - n/a
     - 63 to 581
     - 0
     - n/a
     - congestion.rst
   * - L19, L19r
     - GDS, pulse-row channels 80 um, east channel 100 um; L19r with R0 tables
     - +1.53, +1.36 (6r)
     - 0
     - n/a
     - 57, 265
     - 0
     - n/a
     - congestion.rst
   * - L20
     - GDS, channel mouths blocked; whole sign-off, timing and decks passed
     - +0.94 (6r); sign-off +1.108
     - 0
     - +0.089 (sign-off) / 291
     - 15
     - 0
     - 2,553,011 (370,530 cells)
     - signoff.rst
   * - L21
     - GDS, capture fix, delay line MX; whole sign-off PASS
     - +1.60 (6r); sign-off +1.703
     - 0
     - +0.080 (sign-off, all modes and corners) / 214
     - 52
     - 0
     - 2,562,561 (380,080 cells)
     - signoff.rst, congestion.rst
   * - L21w
     - GDS, pulse-row channels 100 um, east channel 80 um (not adopted)
     - -0.04 (6r)
     - n/a
     - n/a
     - 1,170
     - 1
     - n/a
     - congestion.rst
   * - E1
     - release 1.1 ECO on L21: 300 cells added, 71 removed, none moved; GDS, whole sign-off
     - sign-off +1.702
     - 0
     - +0.080 (sign-off, all modes and corners) / 215
     - 50
     - 0
     - 2,564,382 (381,900 cells)
     - eco1.rst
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
   * - G2
     - as G1, synthesis at high effort (29,570 cells); GDS, whole sign-off
     - +0.99 (6r); sign-off +1.119
     - 0
     - +0.088 (sign-off, all modes and corners) / 258
     - 36
     - 0
     - 2,568,407 (385,925 cells)
     - grade90.rst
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
   * - E2
     - release 1.3 ECO on E1: 270 cells added, 101 removed, none moved; GDS, whole sign-off PASS
     - sign-off +1.680
     - 0
     - +0.079 (sign-off, all modes and corners) / 222
     - n/a (167 congested edges after the incremental routes)
     - 0
     - 2,566,868 (384,387 cells)
     - eco2.rst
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
   * - Q1
     - global route, G3's netlist with soft blockages in the pulse channels' middles and at the keep-out corner (90 MHz, 4 threads)
     - n/a
     - n/a
     - n/a
     - 51
     - n/a
     - n/a
     - r14.rst
   * - R1
     - GDS, release 1.4's netlist at 90 MHz with Q1's blockages, no spares
     - +0.51 (6r)
     - 0
     - n/a
     - 31 / 47
     - 0
     - n/a
     - r14.rst
   * - Q2
     - global route, R1 with one site of padding in the register channel
     - n/a
     - n/a
     - n/a
     - 20
     - n/a
     - n/a
     - r14.rst
   * - Q3
     - global route, R1 with two sites of padding
     - n/a
     - n/a
     - n/a
     - 43
     - n/a
     - n/a
     - r14.rst
   * - R2
     - GDS, release 1.4's netlist at 75 MHz with Q2's settings
     - +1.77 (6r)
     - 0
     - n/a
     - 109 / 122
     - 1 (met1 spacing at the keep-out edge)
     - n/a
     - r14.rst
   * - Q4, Q5
     - global route, soft blockage over the strip between the keep-out and the delay line, 75 and 90 MHz
     - n/a
     - n/a
     - n/a
     - 14, 24
     - n/a
     - n/a
     - r14.rst
   * - R3, R4
     - GDS, Q4's settings, no spares, 75 and 90 MHz
     - +1.48, +0.44 (6r)
     - 0
     - n/a
     - 14 / 16, 24 / 30
     - 0
     - n/a
     - r14.rst
   * - R5
     - GDS with 38 spare groups, 75 MHz; whole sign-off PASS; release 1.4's 75 MHz layout
     - sign-off +1.531
     - 0
     - +0.085 (sign-off, all modes and corners) / 219
     - 25 / 32
     - 0
     - 382,232 cells
     - r14.rst
   * - R6
     - GDS with 39 spare groups, 90 MHz; whole sign-off PASS; release 1.4's 90 MHz layout
     - sign-off +0.558
     - 0
     - +0.088 (sign-off, all modes and corners) / 412
     - 34 / 39
     - 0
     - 395,350 cells
     - r14.rst
   * - M1
     - metal-only trial on R5: METAL bit 0 moved to the tie's high output, one net rerouted; whole sign-off PASS
     - sign-off +1.531
     - 0
     - +0.085 (sign-off)
     - n/a (one net routed incrementally)
     - 0
     - as R5
     - r14.rst
