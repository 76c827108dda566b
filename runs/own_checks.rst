Own checks on L21
=================

The project's own checks ran on the routed layout of run L21 with ``make own-checks``, after the
whole sign-off, each timing report on the per-corner parasitics that ``make views`` extracts
(``build/parasitics``, with the RC rules that sign-off pairs with each corner). All passed, and
so did their self-tests on their bad inputs (``make own-checks-self-test``).

Clock skew and insertion (``scripts/clock_report.py``), late arrivals with the mode's derates at
every register and macro clock pin, one mode and corner a session. The three modes give the same
figures, so only func is shown, without the last columns (OCV skew and the SPEF read)::

    mode          corner        clock      sinks  min ns  max ns skew ns insert ns  verdict
    func          ss_100C_1v60  clk_core    4339   2.647   2.894   0.246     2.894  pass
    func          ss_100C_1v60  clk_dac       65   1.335   1.355   0.020     1.355  pass
    func          ss_100C_1v60  clk_reg      277   1.454   1.583   0.129     1.583  pass
    func          tt_025C_1v80  clk_core    4339   1.500   1.637   0.137     1.637  pass
    func          tt_025C_1v80  clk_dac       65   0.760   0.780   0.020     0.780  pass
    func          tt_025C_1v80  clk_reg      277   0.827   0.905   0.078     0.905  pass
    func          ff_n40C_1v95  clk_core    4339   1.011   1.116   0.105     1.116  pass
    func          ff_n40C_1v95  clk_dac       65   0.519   0.539   0.020     0.539  pass
    func          ff_n40C_1v95  clk_reg      277   0.561   0.622   0.061     0.622  pass
    CLOCK PASS

Hold buffers by mode, corner and cause (``scripts/hold_report.py``)::

    mode          corner        cause          buffers   area um2 % of cells  spef
    func          ff_n40C_1v95  port                44      192.7      0.051  cfr_ff_n40C_1v95.spef
    scan_capture  ff_n40C_1v95  cross-domain        24      171.4      0.045  cfr_ff_n40C_1v95.spef
    scan_capture  ff_n40C_1v95  port                 1       10.0      0.003  cfr_ff_n40C_1v95.spef
    scan_capture  ss_100C_1v60  cross-domain       104      890.9      0.234  cfr_ss_100C_1v60.spef
    scan_capture  ss_100C_1v60  port                 2       20.0      0.005  cfr_ss_100C_1v60.spef
    scan_capture  tt_025C_1v80  cross-domain        36      327.8      0.086  cfr_tt_025C_1v80.spef
    scan_shift    ff_n40C_1v95  scan chain           3       11.3      0.003  cfr_ff_n40C_1v95.spef
    total                                          214     1624.1      0.427
    standard cells: 36679, 380079.5 um2 (fill, decap and tap excluded); budget 8% = 30406.4 um2
    hold buffers: 214 by name, 0 more delay cells new since the pre-repair design
    by cause: cross-domain 164 (1390.1 um2), scan chain 3 (11.3 um2), port 47 (222.7 um2)
    HOLD PASS

SRAM input slew (``scripts/sram_slew.py``), every data, address, select and write-enable pin of
the eight macros at each corner in func mode, against 0.25 ns. Tied pins are not judged::

    corner         pins  tied  worst ns  over  worst pin
    ss_100C_1v60    454    49     0.165     0  u_capture.g_buffer[1].u_sram.u_macro/din0[24]
    tt_025C_1v80    454    49     0.102     0  u_capture.g_buffer[2].u_sram.u_macro/addr1[1]
    ff_n40C_1v95    454    49     0.077     0  u_capture.g_buffer[2].u_sram.u_macro/addr1[1]
    SRAM SLEW PASS

The worst pin at ss is ``din0[24]`` of capture buffer 1 (0.165 ns), driven by a ``clkbuf_2``.
On L17, before the flow held the macro inputs to the limit, the same check found 355 pins over
0.25 ns at ss and a worst of 0.539 ns.

Scan shift (``tests/scan/scan_shift.py`` on the routed netlist): every pattern came back after
exactly its chain's length on all eight chains (582 and 583 flops, 2 lockup latches),
``SCAN PASS``. The four-state reset check passed on the RTL (``XCHECK PASS``, 62 register
accesses, 1,522 cycles of pd_valid).

Not covered here: the scan capture cycle, which the shift simulation does not exercise.
