Trial synthesis and the choice of N_CPG
=======================================

We synthesized the committed RTL at each accepted CPG count with the project's synthesis script,
the func constraints and the ss_100C_1v60 Liberty (SRAMs by their typical view). Registers were
kept as written so that the sign-off RTL comparison can follow them. The slack is the
synthesis tool's own estimate of the placed design, because the netlist still leaves 67
high-fanout nets unbuffered for the layout.

.. list-table::
   :header-rows: 1

   * - N_CPG
     - cells
     - logic cells
     - registers
     - SRAM macros
     - cell area (um2)
     - clk_core slack (estimate)
   * - 3
     - 25,918
     - 25,908
     - 4,467
     - 7
     - 264,655
     - +0.03 ns
   * - 4
     - 27,328
     - 27,318
     - 4,565
     - 7
     - 278,178
     - +0.04 ns
   * - 5
     - 28,712
     - 28,702
     - 4,663
     - 8
     - 290,928
     - +0.02 ns

All three counts fall short of the 38,000-instance estimate, so N_CPG = 5 is the nearest and is
now the RTL default. It brings a third pulse-table copy, so the block holds eight SRAM macros
(one 32x256 and seven 32x512) and allows five peaks per 64-sample pulse. The bench vectors were
regenerated for five CPGs and every bench run passed again.

The worst estimated paths at N_CPG = 5 were the CPG multiply after the pulse-table read
register (+0.020 ns, 31 cells) and the ring-table square (+0.037 ns). At N_CPG = 4 they were the
two-iteration CORDIC stages of the error unit (+0.044 ns, 37 cells). No RTL change was needed
for timing.

The equivalence check proved the N_CPG = 5 netlist equal to the RTL (scan_en and test_mode held
at 0, scan_out removed) in 13 s.

Not run at this stage: timing with real wires, which the placement records cover.
