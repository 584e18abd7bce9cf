r24: release 1.3, all three configurations from clean checkouts
================================================================

Release 1.3 is commit ``9cb666b``. It holds the layouts of r19 and r20 and the INT16 ECO1 revision of
r23. Two fresh clones, placed beside the locked limits so that the lock check compares them, each with
``build`` linked to an empty folder outside the checkout and an empty ``HOME``, ran these steps on 8
threads, the sign-off runs of the two clones side by side:

==================================================================  ====  =======
step                                                                exit  time
==================================================================  ====  =======
first clone: ``make signoff SIGNOFF_ARGS=--release``                0     2,672 s
first clone: ``make views handoff power-split``                     0     55 s
second clone: ``make int16-layout``                                 0     1,718 s
second clone: ``make int16-signoff SIGNOFF_ARGS=--release``         0     1,164 s
second clone: ``make int16-views int16-handoff int16-power-split``  0     23 s
second clone: ``make eco1-signoff SIGNOFF_ARGS=--release``          0     1,746 s
second clone: ``make eco1-handoff``                                 2     20 s
second clone, after the manifest fix: ``make eco1-handoff``         0     24 s
==================================================================  ====  =======

The second clone was made of commit ``c7923f6`` to build the base and INT16 layouts while r23 was
running, and was brought forward to ``9cb666b`` before its sign-off runs. The commits between them
change no input of either layout, and the INT16 sign-off found its layout up to date. Each ``signoff``
target has sign-off extract its layout, runs the ECO round at those parasitics, then the whole
sign-off with the release bars, and the own checks; ``eco1-signoff`` applies the committed patch to the
INT16 layout, routes the touched nets, and signs the result off against the resynthesized netlist of
the changed RTL.

All three gave SIGNOFF PASS with the lock compared and the record check comparing every figure with
``runs/signoff.csv`` as r19, r20 and r23 wrote it, and the own checks passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 444 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 517 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three final DEF files are byte for byte those of r19, r20 and r23. The own checks gave the figures
of those runs: utilization 51.98%, 54.75% and 54.80%, 507 of 507 location lines in all three, all 616
spare and tie cells of both INT16 revisions at the base revision's sites, and the ECO revision's clk
chains within two flops of each other. The ECO stage in the clone gave the log of r23: 99 spare cells
used, 243 nets touched, and one net that the router moved aside routed once more.

The ECO revision's first hand-off stopped at the manifest, whose script had no description for the
change note (``handoff: FAIL, no description for eco1_change_note.rst in write_manifest.py``). The
next commit adds it and changes nothing else that a layout, a sign-off run or a view reads. The clone,
brought forward to ``d90ddb9`` (that commit and the record of r22 and r23), gathered the hand-off. The folders hold 16 files and the manifest for the base
revision and 17 and the manifest for each INT16 revision.

Figures
-------

Every figure equals r19 (base), r20 (INT16) and r23 (INT16 ECO1), whose records give the
before-and-after tables.
