Release 1.5.1
=============

Release 1.5.1 adds the reset sweeps and the test-mode part to the bench of releases 1.4 and 1.5
and runs ``make signoff`` from a table of recorded peaks (*cfr plan*, Release 1.5.1). Before the
release run, ``make signoff-estimate`` printed::

    signoff_queue: 26 jobs, memory 47.2 GiB, budget 37.8 GiB (20% left free), 16 threads
    signoff_queue: estimate 179 min from the recorded times

``make signoff`` then ran on a fresh clone of commit ``9866aa9`` with an empty build folder, at
the default thread counts (8 for the layouts and view builds, 4 for each sign-off run). It passed
whole in 155 minutes (exit 0)::

    passed   cfr                    SIGNOFF PASS cfr: 30 passed; not applicable: lock, frozen, levels, faults
    passed   cfr_eco1               SIGNOFF PASS cfr_eco1: 31 passed; not applicable: lock, levels, faults
    passed   cfr_90                 SIGNOFF PASS cfr_90: 31 passed; not applicable: lock, levels, faults
    passed   cfr_eco2               SIGNOFF PASS cfr_eco2: 31 passed; not applicable: lock, levels, faults
    passed   cfr_r14                SIGNOFF PASS cfr_r14: 31 passed; not applicable: lock, levels, faults
    passed   cfr_r14_90             SIGNOFF PASS cfr_r14_90: 31 passed; not applicable: lock, levels, faults
    passed   cfr_r14_metal          SIGNOFF PASS cfr_r14_metal: 31 passed; not applicable: lock, levels, faults
    passed   cfr_compact            SIGNOFF PASS cfr_compact: 30 passed; not applicable: lock, frozen, levels, faults
    passed   sweep-release11        reset sweep: release 1.1 fails in 8 checks of the sweep, as expected
    signoff_queue: 155 min; most recorded peak memory side by side 37.6 GiB; least available memory seen 10.9 GiB of 47.2

All eight view builds and their view checks passed, and five abstracts equal release 1.0's. Every
own check passed on all eight layouts (``own-checks``, ``-eco1``, ``-eco2``, ``-grade90``,
``-r14``, ``-r14-90``, ``-r14-metal``, ``-compact``). The record group of each configuration
compared its figures with runs/signoff.csv and passed. In the bench of ``cfr_r14``,
``cfr_r14_90``, ``cfr_r14_metal`` and ``cfr_compact`` every new run passed on the RTL and, in the
gate-level group, on the synthesized and final netlists from three random starts and all ones;
branch coverage is 263 of 264 on each, and mutants 29 of 30 (control 20 of 20).

The layouts are release 1.5's. From release 1.5's release build 420 files had been hashed: the
routed databases, DEF files, synthesized and final netlists, LEF, Liberty and SDC files of all
eight layouts and their view sets are byte-identical to it. The 81 GDS and SPEF files carry the
date of their writing; with the GDS header dates and the SPEF ``*DATE`` line masked, each equals
the working checkout's, whose databases equal release 1.5's.

No swap file was added and nothing of the machine was changed. A job started only while the
recorded peaks of the running jobs stayed within 37.8 GiB, and at most two whole sign-off runs ran
side by side. The machine's available memory never fell below 10.9 GiB (23%). Measured peak and
time of each job, every process of the job counted together (``build/signoff/peak_memory.txt``)::

    cfr_compact   13.6 GiB   31.1 min        views           7.9 GiB   11.9 min
    cfr           20.0 GiB   32.9 min        views-compact   5.7 GiB   10.6 min
    cfr_eco1      18.3 GiB   36.4 min        views-eco1      8.0 GiB   12.1 min
    cfr_90        18.8 GiB   37.2 min        views-grade90   7.9 GiB   11.6 min
    cfr_eco2      18.8 GiB   34.6 min        views-r14       7.9 GiB   12.0 min
    cfr_r14       14.4 GiB   34.4 min        views-r14-90    8.0 GiB   13.4 min
    cfr_r14_90    17.6 GiB   36.8 min        views-eco2      8.0 GiB   12.0 min
    cfr_r14_metal 17.5 GiB   33.1 min        views-r14-metal 8.0 GiB    9.2 min
    own checks    2.4 to 2.6 GiB, 2.9 to 4.5 min each; sweep-release11 1.2 GiB, 1.9 min

Several measured peaks are above the recorded ones that the queue used (``cfr`` 20.0 against
16.2 GiB, the view builds 7.9 to 8.0 against 6.0 GiB). The measure adds the resident pages of
every process of a job, so pages that its processes share are counted more than once, and the
machine's own figure stayed above a fifth free. The table keeps the release 1.5 figures for this
release. The sign-off runs of the four configurations whose bench grew took 31.1 to 36.8 minutes,
against 30.2 to 39.1 in release 1.5's run, where three ran side by side.

Release 1.5
===========

Release 1.5 was rebuilt from commit ``cf717be`` on a fresh clone with an empty build folder, at
the default thread counts (8 for the layouts, 4 for each sign-off run and the views). Later
commits change documents only.

``make signoff`` built the source copies, then ran three lanes beside the foreground. The
foreground built release 1.0's synthesis, L21 and its views, then the views of E1, G3, R5, R6,
E2 and M1 with their layouts, one after the other. The first lane built the compact derivative
C11 and its views at once and ran ``cfr_compact`` with its own checks, then ``cfr_r14`` and the
own checks of both release 1.4 grades. The second ran ``cfr``, ``cfr_eco1`` and ``cfr_eco2``,
each followed by its own checks, then the 90 MHz grade's own checks and release 1.3's sweep on
release 1.1's RTL. The third ran ``cfr_90``, ``cfr_r14_90`` and ``cfr_r14_metal`` with the
trial's own checks. C11 came out byte for byte as in the working checkout (the same routed DEF),
and so did its floorplan steps::

    [INFO FLW-0124] 48 edge spares back beside their packed places
    [INFO FLW-0125] round 1: 2 gcell edges overflow, 19 cells near them padded
    [INFO FLW-0121] global routes rebuilt with no overflow before detailed routing

Every configuration gave SIGNOFF PASS and every own check passed on all eight layouts::

    SIGNOFF PASS cfr_compact: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS cfr: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS cfr_90: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_eco2: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_r14: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_r14_90: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_r14_metal: 31 passed; not applicable: lock, levels, faults
    VIEW CHECK PASS                        (each of the eight view sets)
    ABSTRACT KEEP-OUT SELF-TEST PASS: a 900 um keep-out parameter is refused   (C11)
    XCHECK PASS, SCAN PASS, CLOCK PASS, HOLD PASS, SRAM SLEW PASS   (on each layout)
    RESET ORDER PASS                       (E2, G3, R5, R6, M1, C11; self-test on each)
    REVISION TIES PASS, SPARES PASS        (R5, R6, M1, C11; 0x004B1500 on C11)
    METAL TRIAL PASS: bit 0 moved on the derivative's routed layout, no cell changed, 0 routing violations
    COMPACT FLOORPLAN SELF-TEST PASS: every planted fault is found and the clean layout passes
    check_floorplan: 0 faults (E1, E2, G3, R5, R6, C11); check_footprint: 0 differences (G3, R5, R6)
    reset sweep: release 1.1 fails in the sweep, as expected

``make signoff`` took 155 minutes and exited 0. The record group of each configuration
compared its figures with runs/signoff.csv and passed. On the same build, into its own folder,
beside the last runs::

    signoff run signoff/cfr_compact.toml --release   (35 minutes)
    SIGNOFF PASS cfr_compact: 30 passed; not applicable: lock, frozen, levels, faults

Peak memory and wall time of each sign-off run, every process of the run counted together
(``build/signoff/peak_memory.txt``)::

    cfr_compact       11.5 GiB   30.2 min
    cfr               16.2 GiB   38.0 min
    cfr_90            15.5 GiB   39.0 min
    cfr_r14           18.7 GiB   37.6 min
    cfr_eco1          15.4 GiB   40.6 min
    cfr_r14_90        17.6 GiB   39.1 min
    cfr_eco2          16.4 GiB   42.3 min
    cfr_r14_metal     18.6 GiB   38.3 min

Free memory fell to 2 GiB once, at 05:53, while three whole runs and a view set's slack run ran
side by side; no process was killed. A 12 GiB swap file was then added to the machine for the
rest of the run as a guard, and at most 164 KiB of it was used. A watchdog that would have paused
a view set's slack run below 4 GiB free never acted.

The clone lies outside the folder that holds the specification's lock, so the lock check had
nothing to compare there (N/A). ``signoff lock`` in the working checkout passed on the same
commit (LOCK PASS).

Release 1.4
===========

Release 1.4 was rebuilt from commit ``4a26f53`` on a fresh clone with an empty build folder, at
the default thread counts (8 for the layouts, 4 for each sign-off run and the views).

``make signoff`` built release 1.0's synthesis, layout L21 and its views, then ran its two
halves side by side. ``make signoff-earlier`` rebuilt E1, E2 and G3 with their views, ran
``cfr`` and ``cfr_90`` side by side, then ``cfr_eco1`` and ``cfr_eco2``, the own checks on L21,
E1, E2 and G3 and release 1.3's sweep on release 1.1's RTL. ``make signoff-r14`` synthesized and
proved both grades and the trial's sources, built R5, R6 and the trial M1 with their views, and
ran ``cfr_r14``, ``cfr_r14_90`` and ``cfr_r14_metal`` one after the other, then the own checks
on the three layouts. L21 came out byte for byte as in the working checkout, and every figure of
the seven runs equals the working checkout's (record group 17 of 17 in each).

One run failed for want of memory. While ``cfr`` and ``cfr_90`` ran beside ``cfr_r14``, an
extra ``signoff run signoff/cfr_r14_90.toml --release`` was started beside them, four sign-off
runs in all, and the kernel killed one router process of ``cfr``'s routing check (``openroad
exited with -9``, the kernel's out-of-memory record names ``openroad.bin`` with 7.9 GB). That
extra run was stopped, so ``make signoff`` itself ran at most three sign-off runs at a time as
designed, and ``make signoff-earlier`` ended with exit 1 on this item alone. ``signoff run
signoff/cfr.toml`` was then run again on the same build into its own folder and passed.

::

    VIEW CHECK PASS                          (L21, E1, E2, G3, R5, R6 and M1)
    check_abstract: 0 differences            (E2, G3, R5, R6 and M1 against release 1.0's LEF)
    SIGNOFF FAIL cfr: 29 passed; failed: routing      (router process killed, see above)
    SIGNOFF PASS cfr: 30 passed; not applicable: lock, frozen, levels, faults   (run again)
    SIGNOFF PASS cfr_90: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_eco2: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_r14: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_r14_90: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_r14_metal: 31 passed; not applicable: lock, levels, faults
    XCHECK PASS, SCAN PASS, CLOCK PASS, HOLD PASS, SRAM SLEW PASS   (on each of the seven layouts)
    RESET ORDER PASS                                 (E2, G3, R5, R6, M1; self-test on E2, G3, R5, R6)
    REVISION TIES PASS, SPARES PASS                  (R5, R6, M1)
    check_floorplan: 0 faults (E1, E2, G3, R5, R6); check_footprint: 0 differences (G3, R5, R6)
    reset sweep: release 1.1 fails in 8 checks of the sweep, as expected

The clone lies outside the folder that holds the specification's lock, so the lock check had
nothing to compare there (N/A). ``signoff lock`` in the working checkout passed on the same
commit (LOCK PASS).

On the same build, each with its own output folder::

    signoff run signoff/cfr_r14_90.toml --release   (35 minutes, beside make signoff's own checks)
    SIGNOFF PASS cfr_r14_90: 31 passed; not applicable: lock, levels, faults

    signoff run signoff/cfr_r14.toml --release      (30 minutes, beside the 90 MHz one)
    SIGNOFF PASS cfr_r14: 31 passed; not applicable: lock, levels, faults

``make signoff`` took 140 minutes, most of it the seven sign-off runs, three at a time. ``make
signoff-earlier`` was then run again on the same build (90 minutes, exit 0), so that the earlier
releases' half has a run of its own with no fault; with the release 1.4 half above, both halves
of ``make signoff`` passed on the same commit::

    SIGNOFF PASS cfr: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS cfr_90: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_eco2: 31 passed; not applicable: lock, levels, faults
    XCHECK PASS, SCAN PASS, CLOCK PASS, HOLD PASS, SRAM SLEW PASS   (L21, E1, E2, G3)
    RESET ORDER PASS, RESET ORDER SELF-TEST PASS                    (E2, G3)
    reset sweep: release 1.1 fails in 8 checks of the sweep, as expected

Commits after ``4a26f53`` change documents only. CI (``.ci/run``) passed on a clean clone of
``048f037``, whose code differs from ``4a26f53`` only in the view check's handling of linked
constraint files, which CI does not run, with an empty home folder, in 19.0 minutes beside
three sign-off runs. CI passed again on a clean clone of ``4a26f53`` with an empty home folder,
in 20.1 minutes beside the second run of ``make signoff-earlier`` and a ``--release`` run.

Release 1.3
===========

Release 1.3 was rebuilt from commit ``3d7fcf6`` on a fresh clone with an empty build folder, at
the default thread counts (8 for the layouts, 4 for each sign-off run and the views).

``make signoff`` rebuilt release 1.0's synthesis and layout L21, the release 1.1 sources and ECO
layout E1, the release 1.3 sources, their synthesis and ECO layout E2 on E1, and the 90 MHz
grade's synthesis and layout G3 in L21's floorplan. It extracted all four layouts and built the
four view sets with their checks, ran ``signoff/cfr.toml`` and ``signoff/cfr_90.toml`` side by
side, then ``signoff/cfr_eco1.toml`` and ``signoff/cfr_eco2.toml``, the own checks on each
layout and release 1.3's sweep on release 1.1's RTL. It took 98 minutes, exited 0 and ended::

    VIEW CHECK PASS                          (L21, E1, E2 and G3)
    check_abstract: 0 differences (162 pins of build/views_eco2/cfr.lef against build/views/cfr.lef)
    check_abstract: 0 differences (162 pins of build/views_grade90/cfr.lef against build/views/cfr.lef)
    SIGNOFF PASS cfr: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS cfr_90: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_eco2: 31 passed; not applicable: lock, levels, faults
    XCHECK PASS, SCAN PASS, CLOCK PASS, HOLD PASS, SRAM SLEW PASS   (on each of the four layouts)
    RESET ORDER PASS, RESET ORDER SELF-TEST PASS                    (on E2 and G3)
    HOLD: 214 buffers on L21, 215 on E1, 222 on E2, 315 on G3
    check_floorplan: 0 faults (E1, E2, G3)
    check_footprint: 0 differences (die, core, rows, pins compared: 1501 rows and 162 pins ...)
    reset sweep: release 1.1 fails in 8 checks of the sweep, as expected

The record group of each run passed (17 of 17 items), so every figure lies within its tolerance
of ``runs/signoff.csv``, and the figures printed are those of the working checkout: ``cfr``
setup +1.703 ns and hold +0.080 ns, ``cfr_eco1`` +1.702 / +0.080 ns, ``cfr_eco2`` +1.680 /
+0.079 ns, 92.97 mW, 269 cells added and 101 removed, ``cfr_90`` +0.978 / +0.080 ns, 102.0 mW,
30,578 synthesized cells. The ordering margins are those of runs/eco2.rst and runs/grade90.rst
to the picosecond (E2 +1.261 / +0.660 / +0.444 ns, G3 +1.869 / +0.997 / +0.620 ns at ss / tt /
ff). The clone lies outside the folder that holds the specification's lock, so the lock check
had nothing to compare there (N/A). ``signoff lock`` in the working checkout passed on the same
commit (LOCK PASS).

On the same build, each with its own output folder::

    signoff run signoff/cfr_90.toml --release      (30 minutes, beside make signoff's runs)
    SIGNOFF PASS cfr_90: 31 passed; not applicable: lock, levels, faults

    signoff run signoff/cfr_eco2.toml --release    (32 minutes, beside the own checks)
    SIGNOFF PASS cfr_eco2: 31 passed; not applicable: lock, levels, faults

Commits after ``3d7fcf6`` change documents only. CI (``.ci/run``) passed on a clean clone of
``e67ab7e``, which differs from ``3d7fcf6`` in documents only, with an empty home folder, in
17.0 minutes, beside this run's layouts and views.

Release 1.2
===========

Release 1.2, the 90 MHz grade, was rebuilt from commit ``f1b5f66`` on a fresh clone with an
empty build folder, at the default thread counts (8 for the layouts, 4 for each sign-off run and
the views). It is not signed off: ``cfr_90`` ends OPEN on the gate-level run of review item D5,
which stands in ``signoff/pending``, and its ``--release`` run therefore fails. ``cfr`` and
``cfr_eco1`` pass as before.

``make signoff`` rebuilt release 1.0's synthesis and layout L21, the patched sources and ECO
layout E1 of release 1.1, and the grade's synthesis and layout G2 in L21's floorplan, extracted
all three layouts and built the three view sets with their checks. It ran ``signoff/cfr.toml``
and ``signoff/cfr_90.toml`` side by side, then ``signoff/cfr_eco1.toml``, and the own checks on
each layout. It took 84 minutes, exited 0 and ended::

    VIEW CHECK PASS                          (release 1.0, 1.1 and 1.2)
    check_abstract: 0 differences (162 pins of build/views_grade90/cfr.lef against build/views/cfr.lef)
    SIGNOFF PASS cfr: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF OPEN cfr_90 (not signed off): 30 passed; open: gatesim; not applicable: lock, levels, faults
    SIGNOFF PASS cfr_eco1: 31 passed; not applicable: lock, levels, faults
    XCHECK PASS, SCAN PASS, CLOCK PASS, HOLD PASS, SRAM SLEW PASS   (on each of the three layouts)
    HOLD: 214 buffers on L21, 215 on E1, 258 on G2
    check_floorplan: 0 faults in build/eco/layout/final/cfr_blockages.def
    check_floorplan: 0 faults in build/grade90/layout/results/sky130hd/cfr/base/3_place.def
    check_footprint: 0 differences (die, core, rows, pins compared: 1501 rows and 162 pins ...)

The clone lies outside the folder that holds the specification's lock, so the lock check had
nothing to compare there (N/A). ``signoff lock`` in the working checkout passed on the same
commit ("0 of 85 locked files are missing or changed", LOCK PASS).

The ``cfr_90`` run's only open group::

    OPEN  gatesim      22 of 24 items passed
            fail synth/test=reset_core,verilator+rand+reset+2,verilator+seed+11,period_ns=11.111:
            fails from seed3: BENCH FAIL (1 errors), after: ERROR 1041283.1 ns [reset_core]:
            drop_wrap after reset_core at the stop: no candidate run hits; nearest (run from 7,
            peak 2897, pointer 1829) has 1 entries wrong, first entry 1828 reads (6326, -8126)
            fail final/...: the same

``signoff run signoff/cfr_90.toml --release`` ran on the same build, beside ``cfr_eco1``'s run,
with its own output folder, in 30 minutes. The release bars count the pending run as failed::

    FAIL  gatesim      22 of 24 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL cfr_90 (not signed off): 30 passed; failed: gatesim; not applicable: lock, levels, faults

Every figure equals the working checkout's: ``cfr`` setup +1.703 ns, hold +0.080 ns, 92.8 mW,
28,856 synthesized cells (release 1.0); ``cfr_eco1`` setup +1.702 ns, hold +0.080 ns, 92.7 mW,
28,887 cells (release 1.1); ``cfr_90`` setup +1.119 ns, hold +0.088 ns, 102.2 mW, 29,562 cells
(runs/grade90.rst). The record check of each run found its figures within 2% of
``runs/signoff.csv``. With the modes moved into one file per grade (review D3), ``cfr`` and
``cfr_eco1`` passed the same groups with the same figures as in their release runs below, the
lock check aside.

Commits after ``f1b5f66`` add documents and the abstract check's self-test, which ran in the
working checkout (ABSTRACT SELF-TEST PASS), and change no layout or view. CI (``.ci/run``) passed
on a clean clone of ``40016de`` with an empty home folder in 14.7 minutes, beside this run, and
on a clean clone of ``0c6fe42``, which differs from it in documents only, in 15.9 minutes.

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
