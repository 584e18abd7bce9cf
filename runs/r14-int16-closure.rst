r14: INT16 revision rebuilt after the core reset change
=======================================================

The INT16 patch was rebased on the core reset change of R14 and on the new reset trials, and the
route stage now repairs the scan enable tree (see r13). ``make int16-signoff SIGNOFF_ARGS=--record``
ran on commit ``6c45f2c`` right after r13, from the build folder that r13 had started empty: the
revision's flow from synthesis, sign-off's extraction of the routed layout (``--only parasitics``,
209 s), one ECO round at those parasitics, then the whole sign-off and the own checks, 19 minutes
for the ECO and sign-off.

The ECO round found one slew fault within its 10% margin and added 3 buffers for it, and added
364 hold buffers towards its 5 ps hold margin, where sign-off's parasitics showed one endpoint
under it. 85 nets were routed again, with 0 violations. Sign-off gave SIGNOFF PASS and wrote the
revision's new reference figures::

    PASS  electrical   13 of 13 items passed, 269 s
    PASS  slack        36 of 36 items passed, 279 s
    PASS  frozen       3 of 3 items passed, 311 s
    PASS  mutants      2 of 2 items passed, 336 s
    PASS  ir           2 of 2 items passed, 799 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsp_tile_int16: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the locked ones and the revision's own: the base die and core to 1 nm and the macro
area. The frozen check found the ports, pin order and outline equal to the r13 base layout. The own
checks passed: scan shift through 16 chains, the four-state reset outputs, SLVT at 4.8% of 41,570
cells, the clock tree (clk skew 34.4 ps at SS, limit 60 ps), all 507 pin and macro lines equal to the
base record ``flow/locations.txt``, and utilization (54.32%, bounds 53 to 57%). The base record did
not change: r13's layout matches it line for line.

==============================  ==================  ==================
figure                          r10 (``ab98533``)   r14 (``6c45f2c``)
==============================  ==================  ==================
setup, func, SS                 +48.0 ps            +47.2 ps
setup, func, TT and FF          +349.2, +419.1 ps   +302.1, +370.9 ps
hold, func, SS                  +23.0 ps            +23.1 ps
hold, func, TT                  +11.4 ps            +11.9 ps
hold, func, FF                  +6.9 ps             +7.2 ps
setup, shift, SS, TT and FF     +543.6, +555.9,     +516.6, +538.8,
                                +561.6 ps           +550.2 ps
clk skew at SS (own check)      50.0 ps             34.4 ps
port register skew at SS        38.0 ps             20.7 ps
clock slew at TT                not recorded        28.7 ps
router violations               0                   0
static IR drop, worst rail      0.88%               1.08% (VSS, 7.6 mV)
power, workload at TT           115.1 mW            114.7 mW
cells, synthesis and layout     34,584, 42,625      34,531, 41,570
utilization (own check)         54.35%              54.32%
SLVT share (own check)          6.0%                4.8%
mutants, all and control        30 of 30, 19 of 20  30 of 30, 19 of 20
==============================  ==================  ==================

Setup at SS lost 0.8 ps. The worst path runs from an element's stage 2 product to its stage 3
leading-zero count, like the base revision's. The TT and FF setup figures now come from output
paths: at TT from the new core reset register ``core_rst_q``, which gates the stream outputs, to
``m_axis_tlast`` (+302.1 ps, +142.4 ps at SS against the 470 ps output budget), and at FF from
``irq``'s register to its port. The base revision shows the same paths (r13). The clock skew and
port register skew, which had risen in r10, came back to the base revision's level. The worst IR
drop, on VSS at the ``clk`` tree's root buffer, rose with the base revision's (VDD 0.54%).

Power and IR drop as computed
-----------------------------

=================================================  ==========
part of the workload power at TT                   r14
=================================================  ==========
standard cells                                     17.3 mW
SRAM macros, from their Liberty models             53.4 mW
SRAM macros, 2 mW each added by sign-off (22)      44.0 mW
total                                              114.7 mW
=================================================  ==========

The split comes from ``make int16-power-split`` on this run's ``power/instances.tsv``. The IR drop is
judged at this current, and both figures are estimates.

Scan enable slew at the route stage
-----------------------------------

The layout of the old route stage was built from the work tree at commit ``71d146e`` (the core
reset change and the assertion, which leaves the netlist as it was). Its ``make int16-finish``
output was given to sign-off's electrical check alone. For the new route stage, the finish stage was
run once more on this run's routed database ahead of its ECO round, in a copy of the project, and
given to the same check.

=====================================  ====================  ====================
at the route stage, before any ECO     before (``71d146e``)  after (r14)
=====================================  ====================  ====================
sign-off slew faults, shift mode       0 at SS, TT and FF    0 at SS, TT and FF
sign-off slew faults, func mode        0 at SS, TT and FF    0 at SS, TT and FF
worst slew, shift and func, SS         267.0 ps              292.1 ps
scan enable tree                       154 nets, 101.8 ps    154 nets, 109.1 ps
route stage's own count, each mode     not reported          0 slew, 0 capacitance, 0 fanout
=====================================  ====================  ====================

The 27 slew faults of r08 were on an earlier layout of this revision, placed from the frozen RTL.
The layout rebuilt on the changed RTL had none before the route stage changed, and the route stage's
repair found the same three nets with and without the scan enable freed. The worst pin in both is a
gate inside a sample-bank wrapper, not on the scan enable tree.

Not checked here
----------------

The release bars (``--release``) were not run.
