Layout runs of the 90 MHz grade
===============================

Release 1.2 is release 1.1 implemented again from synthesis at 11.111 ns in release 1.0's
footprint (*cfr plan*, Release 1.2: the 90 MHz grade). The baseline on release 1.1's layout
(runs/grade90_baseline.rst) failed 350 endpoints at ss, all in the arithmetic units, worst
-0.521 ns, with 9.1 to 9.9 ns of logic on every failing path and at most 0.104 ns of wire. So the
first lever was synthesis at the new period, with the release's floorplan, flow and hooks.

Each run below is ``make grade90-layout`` at 8 threads: synthesis at 11.111 ns of
``build/eco/src/rtl`` (G1, G2) or ``build/eco2/src/rtl`` (G3), the release 1.0 floorplan script
taken whole, placement, scan, clock trees, routing, antennas, fill and GDS, in about 75 seconds
(G1, G2) and 2 to 6 minutes (G3a, G3b, G3). Timing is from sign-off's slack group on the run's own extraction,
or from the whole sign-off run where marked, and the table names the run of each figure.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - synthesized cells
     - setup at ss (ns)
     - hold (ns)
     - overflow
     - result
   * - G1
     - release 1.1's RTL at 11.111 ns with the release's synthesis script (medium effort) and
       settings, setup repair margin 0.1 ns
     - 31,660 (estimate: met with the trees, +0.21 ns)
     - +1.050 (sign-off slack group on G1)
     - +0.072 (sign-off slack group on G1)
     - 286 tracks on 244 edges
     - timing met, overflow at the north pins and in the pulse channel between the second
       and third pulse tables
   * - G2
     - synthesis at high effort
     - 29,570 (estimate: -0.29 ns)
     - +1.119 (whole sign-off of G2)
     - +0.088 (whole sign-off of G2, every mode at ff)
     - 36 tracks on 33 edges
     - every timing, physical and footprint item passes, own checks pass; sign-off OPEN on
       one gate-level bench run (review D5); release 1.2's layout of the grade
   * - G3a
     - release 1.3's RTL (``build/eco2/src/rtl``), G2's script and settings
     - 30,536 (estimate: -2.05 ns)
     - +0.564 (whole sign-off of G3a)
     - +0.089 (whole sign-off of G3a)
     - 106 tracks on 92 edges
     - sign-off FAIL: slew of the test_mode inverter's net 1.097 ns at ss, limit 0.75 ns
   * - G3b
     - as G3a, with test_mode's case analysis lifted for the last design repair
     - 30,536 (the same netlist)
     - +0.572 (whole sign-off of G3b)
     - +0.089 (whole sign-off of G3b)
     - 106 tracks on 92 edges
     - every sign-off check but the record passes, own checks pass; the flag's ordering check
       fails at tt and ff (-0.085 and -0.072 ns)
   * - G3
     - the late reset flag samples the synchronizer's flop ahead of the reset tree (release
       1.3's RTL of commit ``eb085ff``)
     - 30,586 (estimate with ideal clocks: not met, as for G3a)
     - +0.978 (whole sign-off of G3)
     - +0.080 (whole sign-off of G3, every mode at ff)
     - 137 tracks on 129 edges
     - every sign-off check and own check passes, ordering margin +0.620 ns at ff; release
       1.3's layout of the grade

G1 met the clock by a wide margin, so the arithmetic that missed on release 1.1 was only mapped
for 13.333 ns there. The global routes overflowed by 286 tracks, five times L21's 52. The
congestion map puts 216 of them in the 80 um channel between the second and third pulse tables,
where nets run from the middle band to the error-unit, pulse-table and FIFO registers south of
the pulse row, many through repair buffers placed inside the channel, and 59 at the north pins,
the hot spot of L21 (runs/congestion.rst). The middle band held 19,841 cells against L21's
18,998 and the channels 1,704 against 1,294: the medium-effort netlist had 2,800 more cells than
release 1.0's in the same core.

G2 changes only the synthesis effort. At high effort the netlist has 29,570 cells, 7% fewer
than G1's, for 3% less cell area. The estimate called the clock missed by 0.29 ns, but layout
repair closed it with the same slack as G1. The overflow fell to 36 tracks, all with free
tracks: 15 at the keep-out's north-west corner under the delay line, 6 at the north pins and a
few at the west pulse channel's top (``runs/congestion_grade90.png``). Detailed routing ends with
0 violations in both runs. No speed patch and no ECO stage were needed, since G2 has no timing,
electrical or routing violation; the CPG pool, the tree and the macro routes were left as the
flow built them.

Worst paths, G2
---------------

The flow's timing of G2 after placement (ideal clocks, placement parasitics) and after global
routing (propagated clocks, repaired), setup at ss and hold at ff, func mode
(``make layout-timing`` on the grade's folder):

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - path
     - cells
   * - placement
     - +0.345
     - ``u_cpg_pool.g_table[1].u_table.rdata0[2]`` to ``u_cpg_pool.g_cpg[2].u_cpg.product_i[29]``
     - 26
   * - global route
     - +1.097
     - ``u_peak_detect.square_q[1]`` to ``u_peak_detect.curvature[16]``
     - 19

After placement the worst paths run from the pulse-table read registers through the CPG
multipliers and through the shaper's products. Repair after the tree lifted them past the peak
detector's curvature, the error unit's CORDIC stages and the shaper pairs, all within 0.1 ns of
each other at +1.10 to +1.20 ns. Hold at ff after global routing was +0.132 ns on clk_core.

Sign-off of G2
--------------

The whole run of ``signoff/cfr_90.toml`` on G2 (``--record``, 4 threads, 24 minutes), with
review item D5 in ``signoff/pending``, ended::

    PASS  frozen       4 of 4 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  gatesim      22 of 24 items passed
            fail synth/test=reset_core,...,period_ns=11.111: fails from seed3: BENCH FAIL (1 errors),
            after: ERROR 1041283.1 ns [reset_core]: drop_wrap after reset_core at the stop: no
            candidate run hits; nearest (run from 7, peak 2897, pointer 1829) has 1 entries wrong,
            first entry 1828 reads (6326, -8126)
            fail final/test=reset_core,...: the same
    PASS  goals        6 of 6 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cfr_90 (not signed off): 30 passed; open: gatesim; not applicable: levels, faults, record

The 30 passing groups include lock, design, bench (17 runs at 11.111 ns), coverage, mutants,
equivalence, the RTL comparison, crossings, the frozen footprint of L21, the rebuilt east pin
order and the period goals. The run before it, without the pending row, gave the same figures and
failed on the same two gate-level items.

The gate-level failure is not the grade's. The same run fails on release 1.1's RTL at 90 MHz, and
on release 1.1's own netlist (``build/eco/synth/cfr.v`` and E1) at 90 MHz, with the same error;
the grade's netlist passes it at 75 MHz. The RTL with a debug print showed the cause: the stop
sample's capture write is taken at the stop edge and performed at the next edge through the
registered write port, and the core reset falls 7.1 ns after the stop edge, 4.0 ns before the
write edge, so the asynchronous reset clears the port's select and entry ``P - 1`` keeps the old
run's sample. The specification says that the buffers keep the snapshot, and the locked bench
checks that. At 75 MHz none of sign-off's three random starts places the reset in that cycle,
but a bench-only run of release 1.1's sources at 13.333 ns with ``+test=reset_core`` from random
starts 3 to 18 failed from starts 6 and 15 with the same error (entry ``P - 1`` wrong), so the
fault is release 1.1's. The run stands in ``signoff/pending`` as review item D5.

.. list-table:: Figures of G2
   :header-rows: 1

   * - figure
     - G2 (90 MHz)
     - E1, release 1.1 (75 MHz)
   * - setup slack at ss, func
     - +1.119 ns
     - +1.702 ns
   * - hold slack at ff, every mode
     - +0.088 ns
     - +0.080 ns
   * - synthesized cells, placed cells, cell area
     - 29,562; 37,665; 385,925 um2
     - 28,887; 36,908; 381,900 um2
   * - utilization of the placeable core, synthesized / placed
     - 48.0% / 49.8% (floorplan check)
     - release 1.0: 48.0% / 49.7%
   * - hold buffers, all modes
     - 258, 0.53% of cell area (194 cross-domain in the scan modes, 50 port, 12 scan chain,
       2 same domain)
     - 215, 0.43%
   * - clk_core skew / insertion at ss
     - 0.259 / 2.977 ns
     - 0.26 / 2.90 ns
   * - clock-pin slew at tt
     - 116.7 ps
     - 121.7 ps
   * - SRAM input slew, worst at ss
     - 0.172 ns
     - 0.165 ns
   * - power at the bench workload
     - 102.2 mW (SRAMs 70.7 mW, clock 9.6 mW)
     - 92.7 mW
   * - static IR drop
     - 0.048% (0.86 mV)
     - 0.044%
   * - coverage, lines / branches; mutants
     - 100% / 99.2%; 29 of 30, 20 of 20
     - 100% / 99.2%; 29 of 30, 20 of 20

Power and drop are estimates, since the SRAMs are counted at the locked 5 mW each; the 90 MHz
workload is the same bench run at 11.111 ns, so the logic's share rises with the clock.

Worst paths
~~~~~~~~~~~

Generated by ``scripts/worst_paths.py`` from the run's timing reports.

.. list-table:: Worst setup path per path group at ss_100C_1v60
   :header-rows: 1

   * - group
     - mode
     - start
     - end
     - slack ns
     - limited by
     - detail
   * - clk_core
     - func
     - ``u_cpg_pool.g_table[2].u_table.rdata0[1]$_DFFE_PP_``
     - ``u_cpg_pool.g_cpg[4].u_cpg.product_q[16]$_DFF_P_``
     - 1.119
     - logic depth, 21 stages taking 8.039 of 8.984 ns, largest stage fa_2 1.148 ns
     - data 8.984 ns, clock latency 2.811 ns at launch, 2.498 ns at capture (-0.313 ns)
   * - clk_dac
     - func
     - ``u_out_fifo.pd_data[10]$_DFFE_PP0P_``
     - ``pd_data[10]``
     - 2.349
     - port budget, output delay -5.300 ns
     - data 3.053 ns, clock latency 1.160 ns at launch, 1.151 ns at capture (-0.008 ns)
   * - clk_reg
     - func
     - ``reg_addr[9]``
     - ``u_regs.reg_rdata[5]$_DFFE_PP0P_``
     - 15.101
     - port budget, input delay 25.000 ns, 19 stages
     - data 7.596 ns, clock latency 1.159 ns at launch, 1.064 ns at capture (-0.095 ns)
   * - path delay
     - func
     - ``scan_in[1]``
     - ``u_out_fifo.u_sync_session.first_stage$_DFF_PP1_``
     - 2.983
     - crossing max_delay 11.111 ns, 4 stages
     - data 1.239 ns
   * - asynchronous
     - func
     - ``u_reset_core.second_stage$_DFF_PN0_``
     - ``u_out_fifo.u_sync_read_pointer.second_stage[0]$_DFF_PP0_``
     - 1.975
     - recovery at a reset pin, 20 stages
     - data 8.825 ns, clock latency 2.920 ns at launch, 2.513 ns at capture (-0.406 ns)

.. list-table:: Worst hold path per mode at ff_n40C_1v95
   :header-rows: 1

   * - group
     - mode
     - start
     - end
     - slack ns
     - limited by
     - detail
   * - clk_reg
     - func
     - ``reg_wdata[25]``
     - ``u_regs.scratch[25]$_DFF_PP0_``
     - 0.087
     - port budget, input delay 0.000 ns, 1 stage
     - data 0.085 ns, clock latency 0.405 ns at launch, 0.411 ns at capture (+0.006 ns)
   * - clk_reg
     - scan_shift
     - ``reg_wdata[25]``
     - ``u_regs.scratch[25]$_DFF_PP0_``
     - 0.087
     - port budget, input delay 0.000 ns, 1 stage
     - data 0.085 ns, clock latency 0.405 ns at launch, 0.411 ns at capture (+0.006 ns)
   * - clk_reg
     - scan_capture
     - ``reg_wdata[25]``
     - ``u_regs.scratch[25]$_DFF_PP0_``
     - 0.087
     - port budget, input delay 0.000 ns, 1 stage
     - data 0.085 ns, clock latency 0.405 ns at launch, 0.411 ns at capture (+0.006 ns)

Read from build/signoff/cfr_90/timing, setup.rpt at ss_100C_1v60 and hold.rpt at ff_n40C_1v95 in func, scan_shift, scan_capture. Delays in a driver row include the wire to that cell, so cell and wire delay are not separated.

The worst ``clk_core`` path now runs from a pulse-table read register through a CPG multiplier,
21 stages with 8.04 ns of logic, and the capture clock comes 0.31 ns before the launch clock. The
pool sum, the worst path of the baseline, has +1.18 ns after global routing. The worst hold of
every mode is the ``reg_wdata`` port into ``SCRATCH``, at the locked 0 ns input hold budget.

Own checks on G2
~~~~~~~~~~~~~~~~

``make own-checks-grade90``: four-state reset (XCHECK PASS), scan shift through all eight chains
(SCAN PASS, 584 to 585 flops, 2 lockup latches), clock report (CLOCK PASS at every corner and
mode: ``clk_core`` 0.259 / 2.977 ns, ``clk_dac`` 0.034 / 1.161 ns, ``clk_reg`` 0.219 / 1.258 ns at
ss), hold report (HOLD PASS, 258 buffers, 0.53%), SRAM input slew (SRAM SLEW PASS, 0.172 ns at
ss, 0.104 at tt, 0.076 at ff), floorplan check (0 faults, utilization reported and not judged)
and the footprint check against L21 (0 differences). The views (``make views-grade90``) passed
their view check (1,027 of 1,027 port paths within 5 ps) and the abstract check against release
1.0's LEF (0 differences).

Not checked: the gate-level runs use sign-off's three random starts only, and the DRC deck treats
the SRAMs as black boxes, as for release 1.0.

Release 1.3: runs G3a, G3b and G3
---------------------------------

Release 1.3 takes the grade to release 1.3's sources, which add the late core reset flag
(``rst_core_late_n``), drop the reset of the capture write select and register the pulse-table
writes. Each run synthesized ``build/eco2/src/rtl`` with G2's script, and the netlist was proved
against that RTL (``make grade90-equiv``) and register by register (``make grade90-speed-proof``),
both equivalent, while the planted wrong sign extension was still refused at
``u_cpg_pool.sum_i`` (``make grade90-speed-proof-self-test``).

G3a, laid out with G2's settings, failed sign-off's electrical group in all three modes at ss::

    fail slew/func/ss_100C_1v60: 3 pins over; worst _30110_/S 1.097 ns (at most 0.75),
         _29751_/S 1.097 ns (at most 0.75)

The net is the output of the inverter on ``test_mode`` (``inv_1``), which drives the select of
the test-mode muxes in front of the ``clk_core`` and ``clk_reg`` reset trees. The placer put the
``clk_reg`` mux 340 um north of the inverter. The SDC holds ``test_mode`` at 0, and the flow's
timer then gives the nets behind it no slew (0.002 ns on G3a's extraction, 1.10 ns with the case
lifted), so design repair never saw the net, while sign-off judges it in every mode. From G3b on,
the case analysis on ``test_mode`` is lifted around the release's post-global-route design repair
(``flow/grade90/post_global_route.tcl``), which then upsized the inverter and added a ``buf_8``.

G3b passed every sign-off group but the record (setup +0.572 ns at ss, hold +0.089 ns at ff) and
every own check, but the flag's ordering check failed at two corners::

    corner    flag D  gated D  margin
    ss         4.023    4.532   0.045
    tt         2.163    2.096  -0.085   u_capture.write_row[7] through u_capture.pointer[7]
    ff         1.397    1.344  -0.072

The flag sampled ``rst_core_sync_n``, and the layout's repair had hung its D pin two buffers
below the branch of the reset tree that clears ``u_capture.pointer[7]``, so a clear could reach a
gated stage flop before the flag saw the fall. Release 1.3's RTL was changed (commit ``eb085ff``):
the flag now samples the synchronizer's second flop itself, ahead of the test bypass and the
reset tree, which in ``func`` is the same signal. G3 is that RTL, laid out as G3b. It has 30,586
synthesized cells and 4,727 registers, against G2's 29,570 and 4,684 (the flag and the stage's
42 flops).

The first global route of G3 overflowed by 137 tracks on 129 edges, all with free tracks, against
G2's 36. The congestion map (``runs/congestion_grade90.png``) puts them where G1 and G2 had
theirs: the top of the pulse channel between the second and third pulse tables, the keep-out's
north-west corner and the north pins. Detailed routing ended with 0 violations and sign-off's DRC
found none, so the placement was left as it is.

.. list-table:: Figures of G3, from its whole sign-off with ``--record`` unless named
   :header-rows: 1

   * - figure
     - G3
     - G2
   * - synthesized cells (sign-off), cell area
     - 30,578; 393,130 um2
     - 29,562; 385,925 um2
   * - utilization of the placeable core, synthesized / placed (floorplan check)
     - 48.1% / 49.9%
     - 48.0% / 49.8%
   * - setup slack at ss, func
     - +0.978 ns
     - +1.119 ns
   * - hold slack at ff, every mode
     - +0.080 ns
     - +0.088 ns
   * - hold buffers, all modes (hold report)
     - 315, 0.52% of cell area
     - 258, 0.53%
   * - clk_core, clk_dac, clk_reg skew / insertion at ss (clock report)
     - 0.312 / 2.738, 0.056 / 1.002, 0.235 / 1.507 ns
     - 0.259 / 2.977, 0.034 / 1.161, 0.219 / 1.258 ns
   * - clock-pin slew at tt
     - 116.9 ps
     - 116.7 ps
   * - SRAM input slew, worst at ss (own check)
     - 0.181 ns
     - 0.172 ns
   * - late reset flag ordering margin at ss / tt / ff (ordering check)
     - +1.869 / +0.997 / +0.620 ns
     - no flag
   * - flag to macro port-0 pins, worst setup slack at ss (ordering check)
     - +4.446 ns
     - no flag
   * - power at the bench workload
     - 102.0 mW
     - 102.2 mW
   * - global route overflow; router and DRC violations
     - 137 tracks on 129 edges; 0; 0
     - 36 tracks on 33 edges; 0; 0
   * - coverage, lines / branches; mutants
     - 100% / 98.9%; 29 of 30, 20 of 20
     - 100% / 99.2%; 29 of 30, 20 of 20

.. list-table:: Slack of G3 in func by corner, setup / hold (ns)
   :header-rows: 1

   * - mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - +0.978 / +0.408
     - +3.440 / +0.174
     - +3.938 / +0.080

The worst paths below were read with ``scripts/worst_paths.py`` from the timing reports of G3's
sign-off.

.. list-table:: Worst paths of G3, setup per group at ss_100C_1v60 and hold per mode at ff_n40C_1v95
   :header-rows: 1

   * - check
     - group, mode
     - start
     - end
     - slack ns
     - limited by
   * - setup
     - clk_core, func
     - ``u_cpg_pool.g_cpg[3].u_cpg.product_valid``
     - ``u_cpg_pool.sum_q[18]``
     - 0.978
     - logic depth, 20 stages taking 8.100 of 9.048 ns, largest stage fa_2 1.112 ns
   * - setup
     - clk_dac, func
     - ``u_out_fifo.pd_data[30]``
     - ``pd_data[30]``
     - 2.822
     - port budget, output delay -5.300 ns
   * - setup
     - clk_reg, func
     - ``reg_addr[9]``
     - ``u_regs.reg_rdata[8]``
     - 15.451
     - port budget, input delay 25.000 ns, 16 stages
   * - setup
     - path delay, func
     - ``scan_in[1]``
     - ``u_out_fifo.underflow_flag``
     - 2.958
     - crossing max_delay 11.111 ns, 4 stages
   * - setup
     - asynchronous, func
     - ``u_reset_core.second_stage``
     - ``u_core_regs.tap[5][3]``
     - 5.448
     - recovery at a reset pin, 11 stages
   * - hold
     - clk_core, func, scan_shift and scan_capture
     - ``u_error.i_stage[4][11]``
     - ``u_cancel.sample_q[12]`` (scan input)
     - 0.080
     - scan chain, same clock, 0 stages

The worst setup path is the CPG pool sum again, as on G2, with 0.14 ns less. Synthesis of the
changed design mapped it differently, and the new flops do not lie on it.

Sign-off of G3 (``signoff run signoff/cfr_90.toml -j 4 --record``, beside the run of
``signoff/cfr_eco2.toml``) ended::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfr_90: 31 passed; not applicable: levels, faults, record

The gate-level ``reset_core`` runs that failed on G2 (review D5) pass on both netlists from all
three random starts and from all ones, with release 1.3's sweep after the locked part, so D5's
row is gone from ``signoff/pending``. A run of the same sign-off without ``--record`` on the same
layout gave the same figures and failed only its record group, against G2's recorded figures.

Own checks on G3 (``make own-checks-grade90``) all pass: release 1.3's XCHECK with the port-0
check of every macro, SCAN (eight chains of 589 to 590 flops, 2 lockup latches), CLOCK, HOLD,
SRAM SLEW, RESET ORDER with its self-test (15 ns added to the flag's D net gives a margin of
-13.880 ns at ss), the floorplan check (0 faults) and the footprint check against L21 (0
differences over 1,501 rows and 162 pins). The views (``make views-grade90``) passed the view
check and the abstract check (0 differences from release 1.0's LEF).

Not checked: no bench runs test mode, so the flag's test-mode branch (``cfr.sv``) is not
covered. The gate-level runs use sign-off's three random starts, and the random starts 3 to 18
were run on the RTL only.
