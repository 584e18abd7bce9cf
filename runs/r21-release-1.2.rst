r21: release 1.2, both revisions from a clean checkout
======================================================

Release 1.2 is commit ``e99038a``. It holds the layouts of r19 and r20 and one later change, the
floorplan check's exception for the spare flops, which CI runs on the placed design and which the
layout does not read. Two fresh clones of it, placed beside the locked limits so that the lock check
compares them, each with ``build`` linked to an empty folder outside the checkout and an empty
``HOME``, ran these steps on 8 threads side by side:

============================================================  =======  ==========
step                                                          exit     time
============================================================  =======  ==========
``make signoff SIGNOFF_ARGS=--release``                       0        2,534 s
``make views handoff power-split``                            0        56 s
``make int16-signoff SIGNOFF_ARGS=--release``                 0        3,104 s
``make int16-views int16-handoff int16-power-split``          0        36 s
============================================================  =======  ==========

Each ``signoff`` target builds its revision from synthesis, has sign-off extract the layout, runs the ECO
round at those parasitics, then the whole sign-off with the release bars, and the own checks. The
second clone built the base layout up to its final database for the INT16 revision's frozen and spare
checks. Both gave SIGNOFF PASS with the lock compared and the record check comparing every figure with
``runs/signoff.csv`` as r19 and r20 wrote it, and the own checks passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 489 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both final DEF files are byte for byte those of r19 and r20; the GDS files differ only in the time
stamp of their header. The own checks gave the figures of r19 and r20: utilization 51.98% and 54.75%,
507 of 507 location lines, and all 616 spare and tie cells of the INT16 revision at the sites of the
base revision.

The hand-off folders hold 16 files and the manifest for the base revision and 17 and the manifest for
the INT16 revision; each manifest names commit ``e99038a`` and its sign-off run (ended 23:07:54 and
23:17:18 UTC).

``signoff/pending`` and ``tb/pending`` do not exist: nothing is open in either revision.

A first pair of clones, of commit ``efd1b42``, was stopped during its sign-off runs when CI found that
the floorplan check counted the 44 spare flops of each revision as flops left off the chains. That
check's fix is the only difference between the two commits. Its base layout had already come out byte
for byte as r19's.

Figures
-------

Every figure equals r19 (base) and r20 (INT16), whose records give the before-and-after tables against
release 1.1.
