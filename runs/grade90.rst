Release 1.2 layout runs: the 90 MHz grade
=========================================

Release 1.2 is release 1.1 implemented again from synthesis at 11.111 ns in release 1.0's
footprint (*cfr plan*, Release 1.2: the 90 MHz grade). The baseline on release 1.1's layout
(runs/grade90_baseline.rst) failed 350 endpoints at ss, all in the arithmetic units, worst
-0.521 ns, with 9.1 to 9.9 ns of logic on every failing path and at most 0.104 ns of wire. So the
first lever was synthesis at the new period, with the release's floorplan, flow and hooks.

Each run below is ``make grade90-layout`` at 8 threads: synthesis of ``build/eco/src/rtl`` at
11.111 ns, the release 1.0 floorplan script taken whole, placement, scan, clock trees, routing,
antennas, fill and GDS, in about 75 seconds. Timing is from sign-off's slack group on the run's
own extraction, or from the whole sign-off run where marked.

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
     - +1.050 (sign-off slack group)
     - +0.072
     - 286 tracks on 244 edges
     - timing met, overflow at the north pins and in the pulse channel between the second
       and third pulse tables
   * - G2
     - synthesis at high effort
     - 29,570 (estimate: -0.29 ns)
     - +1.051 (whole sign-off)
     - +0.072
     - 36 tracks on 33 edges
     - whole sign-off PASS, own checks pass; the release layout of the grade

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
0 violations in both runs. No speed patch and no ECO stage were needed, since G2 met every target
of the sign-off run; the CPG pool, the tree and the macro routes were left as the flow built
them.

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
