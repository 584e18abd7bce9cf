r26: release 1.4, all four configurations from clean checkouts
===============================================================

Release 1.4 is commit ``9e3e1cb``. It holds the layouts of r19, r20 and r23 at 850 MHz and the 1.0 GHz
grade of r25. Two fresh clones, placed beside the locked limits so that the lock check compares them,
each with ``build`` linked to an empty folder outside the checkout and an empty ``HOME``, ran these
steps on 8 threads, the two clones side by side:

===================================================================================  ====  =======
step                                                                                 exit  time
===================================================================================  ====  =======
first clone, at ``3d421a3``: ``make build/flow/eco.done``, ``make int16-layout``,    0     2,919 s
``make eco1-layout``
first clone, at ``9e3e1cb``: ``make signoff SIGNOFF_ARGS=--release``                 0     1,322 s
first clone: ``make views handoff power-split``                                      0     41 s
first clone: ``make int16-signoff SIGNOFF_ARGS=--release``                           0     1,162 s
first clone: ``make int16-views int16-handoff int16-power-split``                    0     33 s
first clone: ``make eco1-signoff SIGNOFF_ARGS=--release``                            0     1,547 s
first clone: ``make eco1-handoff``                                                   0     52 s
second clone, at ``9e3e1cb``: ``make int16-1g-signoff SIGNOFF_ARGS=--release``       0     4,956 s
second clone: ``make int16-1g-views int16-1g-handoff int16-1g-power-split``          0     94 s
``int16-1g-own-checks``
===================================================================================  ====  =======

The first clone was made of commit ``3d421a3``, the commit that made the constraints take the period
from ``CLK_PERIOD_PS``, to see early that the three 850 MHz layouts still rebuild byte for byte. It was
brought forward to ``9e3e1cb`` before its sign-off runs. The commits between them change no input of
any layout: make ran only the pin order script, which left its file as it was, and then sign-off. The
second clone built the base and INT16 layouts, which the grade's frozen check compares with, then the
grade's layout from synthesis, its extraction and ECO round, the sign-off (1,385 s) and the own checks.

All four gave SIGNOFF PASS with the lock compared and the record check comparing every figure with
``runs/signoff.csv`` as r19, r20, r23 and r25 wrote it, and the own checks passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 497 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 505 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 517 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base, INT16 and INT16 ECO1 final DEF files are byte for byte those of r19, r20 and r23 (and so of
r24), and the grade's is that of r25; the second clone's INT16 DEF is r20's too. The own checks gave
the figures of those runs: utilization 51.98%, 54.75%, 54.80% and 55.75%, 507 of 507 location lines in
all four, and all 616 spare and tie cells at the base revision's sites in the other three. The spare
report now gives used and free spares apart: none used in the base, INT16 and grade layouts, and 90
gates and 9 flops used, 394 gates and 35 flops free, in the ECO revision. The floorplan check passed on
the ECO revision's and the grade's final DEF. The grade's power split gave r25's 18.00 mW of cells,
7.96 mW of SRAM Liberty power and 51.77 mW of SRAM estimate, 77.73 mW in all.

The hand-off folders hold 16 files and the manifest for the base revision and 17 and the manifest for
each of the other three, each gathered at ``9e3e1cb``; the grade's carries ``int16_1g_grade.rst`` and
timing views at its periods.

Figures
-------

Every figure equals r19 (base), r20 (INT16), r23 (INT16 ECO1) and r25 (1.0 GHz grade), whose records
give the before-and-after tables.
