r09: INT16 revision, first ECO round
====================================

The scripted ECO stage (``make int16-eco``) ran on the r08 layout at the parasitics that r08's
sign-off had extracted. Its slew repair found 10 nets over the limit less the 10% margin, resized 9
cells and added 14 buffers, and its hold repair added 181 buffers towards the hold margin. 26 nets
were routed again, and detailed routing ended with 0 violations.

Sign-off on the result (``signoff run signoff/rsp_tile_int16.toml``) compared its figures with the
r08 record and passed that check, and the slew faults of the sample-bank wrappers were gone. The
scan enable's were not::

    FAIL  electrical   11 of 13 items passed, 326 s
            fail slew/func/SS: 26 pins over; worst u_bank_xbar.g_sample[4].addr_q[5]$_DFF_P_/SE 0.3868 ns (at most 0.32), u_bank_xbar.g_sample[4].addr_q[0]$_DFF_P_/SE 0.3854 ns (at most 0.32)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rsp_tile_int16 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

The ECO, like the route stage, times both modes with ``scan_en`` under case analysis (0 in the
functional mode, 1 in shift). The slew repair leaves a net with a constant value alone, so the scan
enable tree was never repaired after placement, which frees ``scan_en`` for its own repair. Sign-off
still holds the tree's leaves to the slew limit in both modes. The ECO now frees ``scan_en`` in
every mode for its slew repair and reads the constraints again before the timing repairs. The route
stage was left as it is, because the base revision's layout is built by it.

So that the signed-off layout rebuilds from the committed scripts in one pass, ``make int16-signoff``
now rebuilds the routed layout, has sign-off extract it (``--only parasitics``), runs one ECO round
at those parasitics and then the whole sign-off and the own checks. The next run, r10, is that chain
from the placement on.

==========  ================  ================
figure      r08               r09
==========  ================  ================
setup, SS   +48.0 ps          +48.0 ps
hold, FF    +6.1 ps           +7.0 ps
slew faults 27 (SS), 1 (TT)   26 (SS)
cell area   6,169 um2         6,183 um2
==========  ================  ================
