Own checks on L17
=================

The project's own checks ran on the routed layout of run L17 after the whole sign-off. All
passed.

Clock skew and insertion (``scripts/clock_report.py``), late arrivals with the mode's derates at
every register and macro clock pin, one corner a session; the three modes give the same
figures, so only func is shown::

    mode          corner        clock      sinks  min ns  max ns skew ns insert ns  verdict
    func          ss_100C_1v60  clk_core    4339   2.647   2.885   0.238     2.885  pass
    func          ss_100C_1v60  clk_dac       65   0.752   0.800   0.048     0.800  pass
    func          ss_100C_1v60  clk_reg      277   1.092   1.443   0.351     1.443  pass
    func          ff_n40C_1v95  clk_core    4339   1.031   1.162   0.131     1.162  pass
    func          ff_n40C_1v95  clk_dac       65   0.321   0.346   0.025     0.346  pass
    func          ff_n40C_1v95  clk_reg      277   0.432   0.566   0.134     0.566  pass
    CLOCK PASS

Hold buffers by mode, corner and cause (``scripts/hold_report.py``)::

    mode          corner        cause          buffers   area um2 % of cells
    func          ff_n40C_1v95  macro pin            1        3.8      0.001
    func          ff_n40C_1v95  port                69      289.0      0.077
    func          ff_n40C_1v95  same domain          4       16.3      0.004
    scan_capture  ff_n40C_1v95  cross-domain         7       68.8      0.018
    scan_capture  ss_100C_1v60  cross-domain        91      902.1      0.240
    scan_capture  ss_100C_1v60  port                 1       10.0      0.003
    scan_shift    ff_n40C_1v95  scan chain          17       88.8      0.024
    total                                          190     1378.8      0.367
    standard cells: 35878, 375247.4 um2 (fill, decap and tap excluded); budget 8% = 30019.8 um2
    hold buffers: 190 by name, 0 more delay cells new since the pre-repair design
    by cause: cross-domain 98 (970.9 um2), macro pin 1 (3.8 um2), scan chain 17 (88.8 um2), port 70 (299.0 um2), same domain 4 (16.3 um2)
    HOLD PASS

The report has a fifth cause, ``same domain``, for four buffers on register-to-register paths
inside one clock that fit none of the four causes the requirements name.

Scan shift (``tests/scan/scan_shift.py`` on the routed netlist): every pattern came back after
exactly its chain's length on all eight chains (582 and 583 flops, 2 lockup latches),
``SCAN PASS``. The four-state reset check passed on the RTL (``XCHECK PASS``, 62 register
accesses, 1,522 cycles of pd_valid).

Not covered here: the scan capture cycle, which the shift simulation does not exercise, and the
tt corner of the hold report, where no buffer was needed.
