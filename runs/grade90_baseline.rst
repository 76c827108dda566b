Release 1.2 baseline: release 1.1 timed at 90 MHz
=================================================

Release 1.2 is the 90 MHz grade of release 1.1 (*cfr plan*, Release 1.2). Before it is
synthesized again we time release 1.1 as it stands at the new clock, to see which endpoints
fail, by how much and why. The figures below are from run E1, release 1.1's routed database
(``build/eco/layout/final/cfr.odb``) as built at commit ``e8ba220``, whose layout, ECO and
extraction stamps all match that commit's sources. E1 is timed on its own per-corner
extraction (ss_100C_1v60 with maximum RC, tt_025C_1v80 nominal, ff_n40C_1v95 minimum), with all
three corners in one timing run for each mode and the SRAMs on their typical view with the 10%
derate.

- func at 90 MHz reads ``constraints/grade90/cfr_func.sdc``. It differs from ``cfr_func.sdc`` only in
  the clk_core and clk_dac periods (11.111 ns) and in the crossing and reset bounds (11.111 ns).
  Port budgets, uncertainty and derates are the released ones.
- scan_shift and scan_capture read their unchanged constraint files (40 ns).
- func at 75 MHz reads ``cfr_func.sdc`` and is the reference for the comparison.

The make target ``grade90-baseline`` (``tools/baseline90.mk``) runs ``flow/grade90/baseline.tcl``
once for each of these four, at 4 threads, in about 11 seconds in all. The script lists every
setup endpoint at ss with the slack of its worst path, writes the worst and total slack per
corner, and reports the worst paths in full with both clock trees and their input pins.
``scripts/slack_by_unit.py`` groups the list by unit (the first component of the register's
name) and prints the tables below into ``build/grade90/baseline/baseline.rst``.

Endpoints by unit
-----------------

E1 at 90 MHz has 350 setup endpoints with negative slack at ss, worst -0.521 ns, TNS -70.643 ns.
They lie in six units, all of them arithmetic, and every one is in the clk_core group. The
comparison column counts the endpoints that have less than the 2.222 ns the faster period takes
away, on E1 at 75 MHz and in the plan's count on L21's sign-off reports.

.. list-table:: Setup endpoints at ss_100C_1v60, run E1
   :header-rows: 1

   * - unit
     - endpoints
     - failing at 90 MHz
     - worst at 90 MHz (ns)
     - TNS at 90 MHz (ns)
     - under 2.222 ns at 75 MHz
     - worst at 75 MHz (ns)
     - plan, L21 at 75 MHz
   * - CPG pool (``u_cpg_pool``)
     - 1,531
     - 108
     - -0.521
     - -23.134
     - 108
     - +1.701
     - 108 (+1.703)
   * - shaper (``u_shaper``)
     - 1,650
     - 107
     - -0.465
     - -22.673
     - 107
     - +1.757
     - 107 (+1.758)
   * - error unit (``u_error``)
     - 1,932
     - 107
     - -0.435
     - -19.183
     - 107
     - +1.787
     - 106 (+1.788)
   * - cancellation (``u_cancel``)
     - 150
     - 10
     - -0.396
     - -2.352
     - 10
     - +1.826
     - 10 (+1.824)
   * - core registers (``u_core_regs``)
     - 2,587
     - 4
     - -0.331
     - -0.623
     - 4
     - +1.891
     - 2 (+2.085)
   * - peak detector (``u_peak_detect``)
     - 811
     - 14
     - -0.328
     - -2.677
     - 14
     - +1.894
     - 14 (+1.896)
   * - all other units and the ports
     - 3,528
     - 0
     - +1.920
     - 0
     - 0
     - +4.000
     - 0
   * - all
     - 12,189
     - 350
     - -0.521
     - -70.64
     - 350
     - +1.701
     - 347

The endpoint count includes the 1,197 recovery checks at reset pins. Without them E1 has 10,992
setup and output endpoints, against the 11,028 that the plan counts on L21. Every clk_core and
clk_dac endpoint loses 2.222 ns from 75 to 90 MHz (to within the 0.001 ns of rounding), or
1.111 ns on the half-cycle paths out of the SRAMs and into a lockup latch, and the clk_reg
endpoints keep their slack, so the two lists agree endpoint by endpoint. E1 differs from the
plan's L21 count in two units:

- Core registers, 4 against 2. ``read_data[7]`` (-0.331 ns) is one of the registers whose cone
  ECO 1 replaced, and its path is 20 cells deep through an ``or4_1`` of 1.497 ns. The other three
  are ``square_product[29:31]`` (-0.155 to -0.015 ns). The plan's two on L21 (worst +2.085 ns at
  75 MHz) were not traced to names.
- Error unit, 107 against 106. L21 was not timed here, so the endpoint that crossed the mark was
  not identified. Such a shift is small: 31 of the failing endpoints on E1 are within 0.03 ns of
  zero, and 15 more pass by less than that.

Beyond the failing ones, many more endpoints sit close above zero. These counts are the margin
that synthesis and repair should aim past:

.. list-table:: Setup endpoints at ss below a margin, run E1 at 90 MHz
   :header-rows: 1

   * - unit
     - below 0
     - below +0.2 ns
     - below +0.5 ns
     - below +1.0 ns
   * - CPG pool
     - 108
     - 129
     - 143
     - 160
   * - shaper
     - 107
     - 126
     - 178
     - 228
   * - error unit
     - 107
     - 177
     - 257
     - 364
   * - cancellation
     - 10
     - 13
     - 14
     - 17
   * - core registers
     - 4
     - 5
     - 9
     - 22
   * - peak detector
     - 14
     - 73
     - 91
     - 117
   * - all
     - 350
     - 523
     - 692
     - 908

The failing endpoints fall into a few register banks. In the CPG pool, 98 of the 108 are the
pulse products (``g_cpg[*].u_cpg.product_i`` and ``product_q``, 49 each, worst -0.488 ns) and only
10 are the pool sum (``sum_i`` 6, ``sum_q`` 4, worst -0.521 ns). In the shaper they are the
products (74) and the pair sums (20) of the multipliers and ``y_q`` (13). In the error unit they
are the four CORDIC stage banks ``x_stage``, ``y_stage``, ``u_stage`` and ``v_stage`` (107). The
peak detector fails at its squares, curvature, slope and target compare, the cancellation at
its ``difference_i`` and ``difference_q`` (5 each).

The other units keep at least +1.9 ns at 90 MHz on E1: the register bridge +1.920, the symbol
input +1.926, the ports +2.425 (``pd_data[14]``), the FIFO +2.744, the delay line +2.889 and the
capture +3.064. The crossings and reset inputs have +2.833 against their 11.111 ns bound, and the
reset recovery checks +5.760.

Worst slack by mode and corner
------------------------------

Run E1, in ns. Hold does not depend on the period, and the scan modes keep their 40 ns clock, so
only func setup changes from release 1.1's figures (E1 at 75 MHz: +1.701 at ss, +4.616 at tt,
+5.070 at ff).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup worst
     - setup TNS
     - failing
     - hold worst
   * - func, 90 MHz
     - ss_100C_1v60
     - -0.521
     - -70.643
     - 350
     - +0.360
   * - func, 90 MHz
     - tt_025C_1v80
     - +3.244
     - 0
     - 0
     - +0.173
   * - func, 90 MHz
     - ff_n40C_1v95
     - +3.789
     - 0
     - 0
     - +0.080
   * - scan_shift
     - ss_100C_1v60
     - +16.138
     - 0
     - 0
     - +0.349
   * - scan_shift
     - tt_025C_1v80
     - +17.071
     - 0
     - 0
     - +0.170
   * - scan_shift
     - ff_n40C_1v95
     - +17.455
     - 0
     - 0
     - +0.080
   * - scan_capture
     - ss_100C_1v60
     - +16.138
     - 0
     - 0
     - +0.349
   * - scan_capture
     - tt_025C_1v80
     - +17.071
     - 0
     - 0
     - +0.170
   * - scan_capture
     - ff_n40C_1v95
     - +17.455
     - 0
     - 0
     - +0.080

The 75 MHz func and the scan figures equal those of E1's ECO report (+1.701, +16.138 and +0.080),
and a run with the ss corner alone gave the same -0.521 ns and TNS at 90 MHz.

Worst paths
-----------

The worst path of each failing unit, and the next CPG pool bank, at ss in func at 90 MHz on E1.
Clock arrivals are at the register clock pins, derated (late at launch, early at capture), and
the reconvergence credit is the derate given back on the common part of the tree. Wire is the
sum of the input-pin delays from each driver along the data path.

.. list-table::
   :header-rows: 1

   * - unit
     - start, end
     - slack (ns)
     - logic depth
     - data from clock pin (ns)
     - launch / capture clock (ns)
     - skew, credit (ns)
     - wire (ns)
   * - CPG pool, sum
     - ``g_cpg[3].u_cpg.product_valid``, ``sum_i[14]``
     - -0.521
     - 20 cells, 9.712 ns, 6 full adders 5.569 ns
     - 10.490
     - 2.846 / 2.447
     - -0.399, +0.103
     - 0.007
   * - CPG pool, product
     - ``g_table[1].u_table.rdata0[1]``, ``g_cpg[2].u_cpg.product_i[31]``
     - -0.488
     - 29 cells, 9.755 ns, 4 full adders 4.035 ns
     - 10.678
     - 2.760 / 2.587
     - -0.173, +0.103
     - 0.010
   * - shaper
     - ``product_i[3][1]``, ``pair_i[1][25]``
     - -0.465
     - 28 cells, 9.949 ns, 6 full adders 4.213 ns
     - 10.691
     - 2.799 / 2.538
     - -0.261, +0.221
     - 0.001
   * - error unit
     - ``y_stage[2][21]``, ``y_stage[3][21]``
     - -0.435
     - 37 cells, 9.741 ns, no adder cell
     - 10.644
     - 2.753 / 2.493
     - -0.260, +0.210
     - 0.019
   * - cancellation
     - ``u_delay.u_line.rdata1[16]``, ``difference_q[18]``
     - -0.396
     - 20 cells, 9.104 ns, 11 full adders 6.865 ns
     - 10.536
     - 2.761 / 2.549
     - -0.212, +0.078
     - 0.000
   * - core registers
     - ``local_address[7]``, ``read_data[7]``
     - -0.331
     - 20 cells, 9.725 ns, largest ``or4_1`` 1.497 ns
     - 10.755
     - 2.872 / 2.599
     - -0.273, +0.228
     - 0.088
   * - peak detector
     - ``u_shaper.y_i[3]``, ``square_i[30]``
     - -0.328
     - 24 cells, 9.671 ns, 3 full adders 2.882 ns
     - 10.611
     - 2.805 / 2.522
     - -0.283, +0.127
     - 0.104

No failing path touches a macro. The worst path into an SRAM pin (CPG 1's ``active`` to
``addr0[2]`` of pulse table 0) has +1.169 ns, with 19 cells and 0.152 ns of wire, and the worst
out of one (pulse table 0's ``dout0[10]`` to its read register, a half cycle) has +2.348 ns.

The reading:

- Every failing path is logic. The data takes 10.5 to 10.8 ns from the launch clock pin, of which
  9.1 to 9.9 ns are gates and 0.73 to 0.94 ns the start register's clock-to-output. The
  cancellation starts at the delay line's read register, an enable scan flop (``sedfxtp_4``)
  that takes 1.428 ns. Wire adds at most 0.104 ns, on the detector's path from the shaper output.
  The period leaves about 10.3 ns from clock pin to D after the 0.4 ns uncertainty and a setup
  time of about 0.44 ns, before skew.
- Full adders (``fa_1``, ``fa_2``, 0.37 to 1.17 ns each) carry most of the delay. The
  cancellation's subtraction is a ripple of 11 of them, carry to carry (6.9 ns). The pool sum has
  six on its path (5.6 ns), the last three a carry chain, and the shaper's pair sum six (4.2 ns),
  five of them a carry chain.
  The error unit has no adder cell on its path: its CORDIC stage is mapped in 37 small gates.
- On every worst path the capture clock arrives before the launch clock. Most of that is the 5%
  derate on the part of the tree that the two do not share, and the credit gives part of it back.
  What is left is 0.04 to 0.07 ns on the shaper, error unit, core registers and CPG products, 0.13
  to 0.16 ns on the cancellation and detector, and 0.296 ns on the pool sum. There the launch
  register hangs below CPG 3's own gate, whose clock pin the tree reaches at 1.975 ns, and the sum
  register below the pool's gate ``u_cg_cpg_pool``, reached at 0.981 ns from a leaf near the root
  (both derated). The pool gate's subtree has four levels against two, which does not make up the
  difference.
- A tree without that residual skew would still leave every failing unit short: about -0.23 ns on
  the pool sum, -0.42 ns on the products, -0.43 ns on the shaper, -0.39 ns on the error unit,
  -0.26 ns on the cancellation, -0.29 ns on the core registers and -0.17 ns on the detector.

What the grade needs
--------------------

- Synthesis at 11.111 ns comes first, and must reach the multipliers as well as the sums, since
  98 of the CPG pool's 108 failing endpoints are products. With the tree as it is, the logic must
  become 0.49 ns faster on the CPG products, 0.47 ns on the shaper, 0.44 ns on the CORDIC stages
  and 0.52 ns on the pool sum, and 0.33 to 0.40 ns on the cancellation, detector and core
  registers (``square_product`` and ECO 1's ``read_data`` cone). With the residual skew removed,
  the pool sum needs 0.23 ns, the cancellation 0.26 ns and the detector 0.17 ns, and the others
  0.04 to 0.07 ns less than above. Margin beyond that is needed: 692 endpoints are below
  +0.5 ns. The carry chains on these paths are the obvious target (a
  compressor tree and one fast carry-propagate adder for the sum, faster final adders in the
  multipliers and the cancellation).
- Placement has little to win on wire. No failing path has more than 0.104 ns of it, and the CPG
  pool's worst paths have 0.01 ns. Keeping the pool compact beside its sum registers matters
  mostly to keep the tree's branches to them short and common to both.
- The tree should balance the pool sum registers' leaves against the CPG gates' leaves and branch
  them from a common point, which removes the sum path's 0.296 ns of residual skew. For the other
  units the residual skew is below 0.07 ns except the cancellation (0.134 ns) and detector
  (0.156 ns), whose launch and capture sit below different gates (delay line against
  cancellation, shaper against detector).
- Buffering long macro routes is not needed for the present paths: the SRAM paths keep +1.169 ns
  in and +2.348 ns out, with at most 0.152 ns of wire. They are the next limit after the
  arithmetic, so the grade's own layout should be checked there.

Not checked
-----------

- Only setup at ss was read endpoint by endpoint. Hold at all corners and setup at tt and ff
  were read as worst slack, TNS and failing counts only.
- The counts come from the project's own timing of E1, not from a sign-off run of E1 at 90 MHz,
  which has no configuration yet. The plan's L21 figures come from sign-off's reports, so the two
  may differ in the endpoint count (10,992 against 11,028 without recovery checks), whose cause
  was not traced.
- The residual-skew figures assume the reconvergence credit stays as it is when the tree
  changes.
- The 90 MHz functional constraint file was read from the working tree and was not yet committed
  when this run was made.
