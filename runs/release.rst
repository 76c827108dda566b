Release 1.1
===========

Release 1.1 is commit ``240d10a``. It was rebuilt on a fresh clone of that commit with an empty
build folder, at the default thread counts (8 for the layouts, 4 for each sign-off run and the
views).

``make signoff`` rebuilt synthesis and layout L21 of release 1.0, applied the patches of
``eco/`` to a copy, synthesized it, built the ECO layout E1 on L21, extracted both layouts and
built both view sets with their view checks. It then ran ``signoff/cfr.toml`` and
``signoff/cfr_eco1.toml`` side by side, and the own checks on both layouts. It took
55 minutes and ended::

    VIEW CHECK PASS                          (release 1.0)
    VIEW CHECK PASS                          (release 1.1)
    SIGNOFF PASS cfr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS cfr_eco1: 32 passed; not applicable: levels, faults
    XCHECK PASS pd_valid cycles 1522, acknowledges 62      (release 1.0, then 1.1)
    SCAN PASS
    CLOCK PASS
    HOLD PASS                                (214 buffers on L21, 215 on E1)
    SRAM SLEW PASS
    check_floorplan: 0 faults in build/eco/layout/final/cfr_blockages.def

``signoff run signoff/cfr_eco1.toml --release`` ran on the same build, beside the two runs of
``make signoff`` and with its own output folder, in 32 minutes::

    N/A   faults       no [[fault]] is listed for this run
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  clocks       33 of 33 items passed
    PASS  constrained  26 of 26 items passed
    PASS  corners      15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    14 of 14 items passed
    PASS  design       14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  equiv        6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lock         2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        5 of 5 items passed
    PASS  rebuilt      1 of 1 items passed
    PASS  record       17 of 17 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  sdc          34 of 34 items passed
    PASS  size         2 of 2 items passed
    PASS  slack        72 of 72 items passed
    PASS  structure    7 of 7 items passed
    SIGNOFF PASS cfr_eco1: 32 passed; not applicable: levels, faults

Every figure of the cfr_eco1 run equals that of the working-checkout run recorded in
``runs/signoff.csv`` (runs/eco1.rst), the RTL simulation time aside, and the cfr run passed its
record check against release 1.0's figures. Nothing is pending: ``signoff/pending`` is empty and there is no ``tb/pending``.
CI (``.ci/run``) passed on a fresh clone of commit ``de9c9fd``, which differs from the release
commit in run records only, with an empty HOME, in 14 minutes.

Release 1.0
===========

Release 1.0 is commit ``de21ad9``. The release was rebuilt on a fresh clone of that commit with
an empty build folder, at the default thread counts (8 for the layout, 4 for sign-off and the
views), in two steps.

``make signoff`` rebuilt synthesis, the layout from the floorplan to the GDS (run L21 again),
the per-corner parasitics and every hand-off view with the view check, then ran the whole
sign-off and the project's own checks. It took 33 minutes and ended::

    VIEW CHECK PASS
    SIGNOFF PASS cfr: 31 passed; not applicable: frozen, levels, faults
    XCHECK PASS pd_valid cycles 1522, acknowledges 62
    SCAN PASS
    CLOCK PASS
    HOLD PASS
    SRAM SLEW PASS

``signoff run signoff/cfr.toml --release`` then ran on the same build, with the release bars, in
22 minutes::

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  clocks       33 of 33 items passed
    PASS  constrained  26 of 26 items passed
    PASS  corners      15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    14 of 14 items passed
    PASS  design       14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  equiv        6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lock         2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        5 of 5 items passed
    PASS  rebuilt      1 of 1 items passed
    PASS  record       17 of 17 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  sdc          34 of 34 items passed
    PASS  size         2 of 2 items passed
    PASS  slack        72 of 72 items passed
    PASS  structure    7 of 7 items passed
    SIGNOFF PASS cfr: 31 passed; not applicable: frozen, levels, faults

Nothing is pending: ``signoff/pending`` is empty and there is no ``tb/pending``. The lock check
compared the locked limits, the rebuilt check found the committed east-edge pin order equal to
the built one, and the record check found all 17 recorded figures within 2% of
``runs/signoff.csv``.

Figures against the previous whole run
--------------------------------------

The previous whole run is the L21 sign-off in the working checkout (runs/signoff.rst), on commit
``6728ccb`` with the same design and flow. The clean rebuild placed and routed the same layout,
so every figure came out the same to the last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - whole run on L21
     - release run
   * - setup slack, worst of 3 modes x 3 corners
     - +1.703 ns
     - +1.703 ns
   * - hold slack, worst
     - +0.080 ns
     - +0.080 ns
   * - clock skew / latency (sign-off's figures)
     - 0.235 / 2.658 ns
     - 0.235 / 2.658 ns
   * - clock-pin slew at tt
     - 108 ps
     - 108 ps
   * - power at the workload
     - 92.8 mW
     - 92.8 mW
   * - static IR drop, worst rail
     - 0.04%
     - 0.04%
   * - synthesized cells; placed cells, cell area
     - 28,856; 36,679, 380,080 um2
     - 28,856; 36,679, 380,080 um2
   * - DRC and router violations
     - 0
     - 0
   * - coverage, lines / branches; mutants
     - 99.7% / 98.8%; 29 of 30, 19 of 20
     - 99.7% / 98.8%; 29 of 30, 19 of 20
   * - hold buffers (own report)
     - 214, 0.43%
     - 214, 0.43%

CI (``.ci/run``) passed on a clean clone of the same commit with an empty ``HOME`` in 8 minutes.

One review item stays open, which the sign-off command does not judge: global routing still
leaves 52 overflowed tracks before detailed routing (review item B5, runs/congestion.rst). Figures that involve the SRAM macros are estimates, because the macros
have a typical view only.
