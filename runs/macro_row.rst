L10 to L13: the macro arrangement at N_CPG = 5
==============================================

At N_CPG = 5 three pulse tables need 2,170 um in a row, and only 2,107 um lie between the west
core edge and the channel beside the keep-out guard, as design review R6 foresaw. The floorplan
script now puts the tables in one row north of the guard, in the capture row's columns, with the
delay line in the fourth column.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks / edges)
     - hold buffers
   * - L10
     - pulse tables R0
     - 1,210 / 992
     - 251
   * - L11
     - pulse tables MX
     - 810 / 681
     - 277
   * - L12
     - MX, tree builder
     - 417
     - 107
   * - L13
     - sym_ pins moved into the shaper's band
     - 185 / 179
     - 96

With R0 the logic split into two bands and the channels between the tables overflowed. Mirroring
the tables faced port 0 to the band under the capture row and port 1's data to the band south
of the row. In L12 the placer put the shaper in the band between the pulse row and the capture
row while the sym_ pins sat below pulse table 0; moving the pins into that band halved the
overflow. L12's final report also had two slew faults (1.30 ns against 0.75 ns) on a hold
buffer chain added at global route, so slew and capacitance are repaired once more after that
hold repair.

L13 figures::

    3_place  setup clk_core  WNS 0.504   clk_dac 4.402   clk_reg 16.917   TNS 0
    6_final  setup clk_core  WNS 0.675   clk_dac 4.481   clk_reg 16.519   TNS 0
             hold  fast      clk_core 0.133  clk_dac 0.115  clk_reg 0.117

Not run: the delay line mirrored, which would face its read port to the cancellation logic.
