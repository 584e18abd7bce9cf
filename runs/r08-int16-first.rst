r08: INT16 revision, first layout and sign-off
===============================================

The INT16 revision (``eco/int16.patch`` on the frozen RTL and testbench) was laid out by ``make
int16-finish`` from the base floorplan: the same core, pins and macro columns, and the same flow
settings, with only the floorplan check's utilization target at 55%. Synthesis gave 34,606 cells
(base 32,286), 54.35% of the core less the macros as scan-inserted cells. Placement met +75.4 ps at
SS (base +56.4), the global route ended with no overflow after eight rounds, and detailed routing
ended with 0 violations.

``signoff run signoff/rsp_tile_int16.toml --record`` then wrote the revision's reference figures
to ``runs/signoff.csv`` and failed one check::

    FAIL  electrical   9 of 13 items passed, 351 s
            fail slew/func/SS: 27 pins over; worst u_bank_xbar.g_sample[4].addr_q[5]$_DFF_P_/SE 0.3871 ns (at most 0.32), u_bank_xbar.g_sample[4].addr_q[0]$_DFF_P_/SE 0.3856 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst g_group[1].g_bank[5].u_sample_bank._255_/C1 0.3211 ns (at most 0.32)
    PASS  frozen       3 of 3 items passed, 445 s
    SIGNOFF FAIL rsp_tile_int16 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the frozen check among them (ports, pin order and outline as in the
base layout). The slew faults sit on two kinds of net: the scan enable of one sample bank's
address register in the crossbar, and the chip-enable logic of two sample-bank wrappers in group 1.
The flow's own final report had already shown the wrappers' pins (365 ps against 320 ps) but not
the scan enable, which read slower with sign-off's extraction than with the flow's estimate. The
route stage repairs slew on the global routes only, so nothing after it caught them. Both are
left for the scripted ECO stage, which repairs slew with a 10% margin at sign-off's parasitics.

==========  ========  ==========  ==========
mode        corner    setup       hold
==========  ========  ==========  ==========
func        SS        +48.0 ps    +21.2 ps
func        TT        +349.4 ps   +10.4 ps
func        FF        +419.3 ps   +6.1 ps
==========  ========  ==========  ==========

Wire length rose from 581,192 um to 621,293 um, power on the workload from 114.6 to 115.1 mW, and
cell area from 5,775 to 6,169 um2. An edited back-end setting made make redo the layout from the
clock tree before the own checks, with unchanged inputs, and the result matched this layout in size
and in the flow's final slack. The own checks passed on it, the location record among them (507
lines equal).
