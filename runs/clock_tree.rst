L3 to L9 and L12: the clk_core tree
===================================

The plan builds clk_core as a placed trunk (root clkbuf_16 at the north-centre pin, a spine
buffer at the weighted centre of the leaf groups, the clock gates moved onto four taps, double
width and spacing on met3 and met4) with one gate level below it. The trunk itself worked: it
reached every gate within 3 ps, 1.32 ns after the pin at ss. The tree builder then built each
gate's net on its own, so the leaf groups ended between 2.1 and 3.3 ns, and on the N_CPG = 4
netlist the CPG gates still sat behind the pool's own gate, at 5.1 ns.

We padded the early groups with buffers ahead of their gates (flow/clock_balance.tcl). A fault
in the first version stopped its walk at clkinvlp cells and read the next rising edge, so it
padded to 9.5 ns (L7); it was fixed before L8.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clk_core at ss (ns)
     - hold buffers
   * - L3
     - trunk, no padding (placement)
     - 1.94 to 5.11
     - n/a
   * - L8
     - trunk, padded (routed)
     - 2.23 to 4.52
     - 234
   * - L5s
     - tree builder alone (routed)
     - 2.37 to 2.81
     - 69
   * - L11
     - trunk, N_CPG 5, pulse row MX
     - 2.54 to 4.21
     - 277
   * - L12
     - tree builder, N_CPG 5
     - 2.30 to 2.86
     - 107

On the N_CPG = 5 floorplan the capture and pulse-table groups each span most of the die behind
one gate, so the trunk's single-level groups could not meet the 0.6 ns skew and 3.5 ns insertion
targets, while the tree builder balancing every gate's leaves met both with margin and needed
far fewer hold buffers. The flow therefore leaves the whole tree to the tree builder. This
departed from the plan's clock structure and was reviewed as such (design review, A1).

The trunk scripts (``flow/clock_trunk.tcl`` and ``flow/clock_balance.tcl``, selected with
``CLOCK_TREE_HOOK``) were taken out of the flow after commit ``c5e2b02``, where they can still be
found. The tree is now built to the settings and budget in the plan's clock-tree section
(runs L18 to L21 in runs/congestion.rst).

Not run: the trunk on the final N_CPG = 5 layout after the sym_ pin move and the scan fixes.
