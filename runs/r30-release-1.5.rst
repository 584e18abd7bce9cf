r30: release 1.5, all five configurations from clean checkouts
===============================================================

Release 1.5 is commit ``9eae6be``. It holds the layouts of r19, r20 and r23 at 850 MHz, the 1.0 GHz
grade of r25 and the 1.2 GHz grade of r29. Clones of the release commit, placed beside the locked limits
so that the lock check compares them, each with ``build`` linked to an empty folder outside the checkout
and an empty ``HOME``, ran these steps on 8 threads, the layouts of two or three clones side by side and
one sign-off at a time:

==========================================================================================  ====  =======
step                                                                                        exit  time
==========================================================================================  ====  =======
reference clone, at ``9e3e1cb`` (release 1.4): ``make build/flow/eco.done``,                0     2,530 s
``make int16-layout``, ``make eco1-layout``, ``make int16-1g-layout``
first clone: ``make build/flow/eco.done``, ``make int16-layout``, ``make eco1-layout``       0     1,713 s
first clone: ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=7``                        0     756 s
first clone: ``make views handoff power-split``                                             0     20 s
first clone: ``make int16-signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=7``                  0     870 s
first clone: ``make int16-views int16-handoff int16-power-split``                           0     24 s
first clone: ``make eco1-signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=7``                   0     1,178 s
first clone: ``make eco1-handoff``                                                          0     29 s
second clone: ``make build/flow/eco.done``, ``make int16-layout``,                          0     2,608 s
``make int16-1g-layout``
second clone: ``make int16-1g-signoff SIGNOFF_ARGS=--release``                              0     890 s
second clone: ``make int16-1g-views int16-1g-handoff int16-1g-power-split``                 0     77 s
``int16-1g-own-checks``
third clone: ``make build/flow/eco.done``, ``make int16-layout``,                           0     2,793 s
``make int16-1200mhz-layout``
third clone: ``make int16-1200mhz-signoff SIGNOFF_ARGS=--release``                          0     797 s
third clone: ``make int16-1200mhz-views int16-1200mhz-handoff int16-1200mhz-power-split``   0     56 s
``int16-1200mhz-own-checks``
==========================================================================================  ====  =======

The ``signoff`` targets do not read ``SIGNOFF_CORES``, which only the early and function runs take, so
every sign-off chose its own core count. Each ``signoff`` target has sign-off extract its layout, runs
the ECO round at those parasitics, then the whole sign-off with the release bars, and the own checks;
``eco1-signoff`` applies the committed patch to the INT16 layout, routes the touched nets, and signs the
result off against the resynthesized netlist of the changed RTL. The second and third clones built the
base and INT16 layouts, which the grades' frozen and spare checks compare with, then each grade from
synthesis. The reference clone is release 1.4's commit, built from an empty folder to give r26's
layouts here.

All five gave SIGNOFF PASS with the lock compared and the record check comparing every figure with
``runs/signoff.csv`` as r19, r20, r23, r25 and r29 wrote it, and the own checks passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 338 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 398 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 363 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 319 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off was version 1.6d.

Layouts
-------

The base, INT16, INT16 ECO1 and 1.0 GHz final DEF files of the clones at ``9eae6be`` are byte for byte
those that the reference clone built at release 1.4's commit, whose layouts r26 found equal to r19,
r20, r23 and r25. The base and INT16 DEF files of all three clones are equal. The 1.2 GHz grade's ECO
round made r29's repairs and swaps (``eco: 92 cells added, 24 nets routed again`` and ``11870 of 16730
SLVT cells swapped for LVT at a margin of 30.0 ps``), and its record check found all 18 figures equal
to r29's. r29's DEF file was not kept, so no file comparison with it was made.

The own checks gave the figures of those runs: utilization 51.98%, 54.75%, 54.80%, 55.75% and
56.24%, 507 of 507 location lines in all five, and all 616 spare and tie cells at the base revision's
sites in the other four, none used but in the ECO revision (90 gates and 9 flops used, 394 gates and 35
flops free). The floorplan check passed on the final DEF of the ECO revision and of both grades.
SLVT took 7.2%, 13.0%, 13.0%, 13.0% and 11.0% of the cells (4,860 of 44,016 in the 1.2 GHz grade). The
grades' power splits gave r25's 18.00 mW of cells, 7.96 mW of SRAM Liberty power and 51.77 mW of SRAM
estimate (77.73 mW), and r29's 22.45, 8.95 and 62.13 mW (93.53 mW), the elements 12.55 mW, the clock tree
4.26 mW and the crossbar 3.04 mW of it.

The hand-off folders hold 16 files and the manifest for the base revision and 17 and the manifest for
each of the other four, each gathered at ``9eae6be``.

A rebuild that is not clean
---------------------------

A first second clone was made of release 1.4's commit and built its four layouts (the reference DEF
files above), then was brought forward to ``9eae6be``. Since ``flow/eco.tcl`` changed between the two
commits, make redid the ECO round of each layout. The base DEF then differed from the clean build's:
121,860 components against 121,923, and the first differences of the 1,836 lines that ``diff`` gave
were missing fill cells. That build folder was not kept.
The cause is the ECO stage's recipe: it asks for the final files before sign-off extracts the layout,
and the final files of the last round were newer than the routed database, so they were taken as
they were, and the round was run on the routed database with the parasitics of the layout that the
last round had already changed. That clone was stopped and built again from an empty folder (the
second clone above).

Commit ``0969beb``, after the release, has the ECO stage write the final files again from the routed
database first. A clean build is unchanged by it, since the files it removes do not exist yet. In the
first clone, at that commit with ``flow/eco.tcl`` touched, ``make build/flow/eco.done`` redid the base
ECO round (455 s, ``128 cells added, 66 nets routed again``, as in the clean build) and gave the clean
build's DEF byte for byte.

CI
--

``.ci/run`` on a clean clone of commit ``9fed2b6`` (this record and the CI script's default for the open
flow's install, both after the release), started with ``env -i`` so that only ``PATH`` and an empty
``HOME`` were set, on the otherwise idle machine::

    PASS int16-1200mhz-early (359 s)
    PASS int16-1200mhz-fma32 (20 s)
    PASS eco1-function (620 s)
    PASS fp32-to-int16-test (1 s)
    PASS early (419 s)
    PASS int16-early (171 s)
    21 passed, 0 failed

It took 656 s from start to end, the 1.2 GHz grade's placement flow, equivalence, early sign-off and
element comparison bench among its 21 steps. A first start of the same run on commit ``18bc32b`` failed
12 steps in its first seconds, since the flow's install was named only by the environment that
``env -i`` had emptied; commit ``9fed2b6`` gives ``.ci/run`` that default.

Figures
-------

Every figure equals r19 (base), r20 (INT16), r23 (INT16 ECO1), r25 (1.0 GHz grade) and r29 (1.2 GHz
grade), whose records give the before-and-after tables.
