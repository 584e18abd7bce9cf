r17: INT16 revision with gated SRAM clocks
==========================================

The INT16 patch applies unchanged to the RTL of r16: its hunks in ``rtl/`` and ``tb/`` still apply, and
none of them touches the SRAM wrappers or the crossbar. ``make int16-signoff SIGNOFF_ARGS=--record``
ran right after r16 on the same content and build folder: the revision's flow from synthesis,
sign-off's extraction (``--only parasitics``, 295 s), one ECO round at those parasitics, then the whole
sign-off and the own checks, 37 minutes in all while r16's sign-off ran beside it for the first 17.

The route stage left no slew fault in either mode. The ECO round found 9 slew faults at sign-off's
parasitics and added 13 buffers in 11 nets for them, and 85 hold buffers on endpoints that met hold
too narrowly, with no hold violation; 43 nets were routed again, with 0 violations::

    PASS  frozen       3 of 3 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 522 s
    PASS  power        4 of 4 items passed, 883 s
    PASS  rtl          7 of 7 items passed, 930 s
    PASS  ir           2 of 2 items passed, 966 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The 13 goals are the locked ones, the power goal among them, and the revision's own: the base die and
core to 1 nm and the macro area. The frozen check found the ports, pin order and outline equal to the
r16 base layout. The own checks passed: scan shift through 16 chains, the four-state reset outputs,
SLVT at 2.9% of 41,323 cells, the clock tree (clk skew 24.4 ps at SS, every SRAM lead at least 47.5 ps
at FF), 507 of 507 location lines and utilization at 55.31% (bounds 53 to 57%).

Power
-----

The saving is what the kit's typical SRAM view computes (see r16): a production memory's power would
depend on its enable in its own way.

====================================  ===========  =========  ==========
part (mW, workload at TT)             r14          r17        change
====================================  ===========  =========  ==========
standard cells                        17.3         15.1       -2.2
SRAMs, Liberty                        53.4         7.2        -46.2
SRAMs, 22 x 2 mW added by sign-off    44.0         44.0       0
total                                 114.7        66.3       -48.4
====================================  ===========  =========  ==========

=========================  ======  ======
unit (mW)                  r14     r17
=========================  ======  ======
elements                   8.20    8.26
crossbar                   4.47    2.14
address generator          0.64    0.65
twiddle unit               0.28    0.28
streams                    0.41    0.40
sequencer and registers    0.46    0.46
clock tree                 2.87    2.93
macros (Liberty)           53.37   7.19
=========================  ======  ======

The causes are those of r16: the macros' clock follows their enables, and the crossbar's write data
and read data registers no longer toggle while idle.

SRAM clock lead and hold buffers
--------------------------------

At the tree stage of r14 the leads ran from 10.6 to 45.3 ps at FF. On the finished r17 layout the own clock tree check gives 47.5 to 56.8 ps at FF and 80.5 to
91.7 ps at SS for the 22 macros.

Hold buffers were counted by ``make report-hold-causes`` and the same script between the stages. For
r14 the tree stage was run again from its placement with the release 1.0 scripts, which gave its tree
database byte for byte, and its routed and ECO databases were read as they stood.

====================  ======================  ======================  ===================================
cause                 r14 tree, route, ECO    r17 tree, route, ECO    remark
====================  ======================  ======================  ===================================
input ports           383, 113, 50            452, 181, 34            minimum outside delay 0, kept
scan inputs           921, 870, 274           222, 214, 27            chain order, cut by the restitch
SRAM inputs           72, 49, 30              0, 11, 0                SRAM clock lead
other                 13, 156, 10             8, 321, 24              element trees later on the
                                                                      global routes
total                 1,389, 1,188, 364       682, 727, 85            2,941 to 1,494
====================  ======================  ======================  ===================================

Figures
-------

==============================  ==================  ==================
figure                          r14 (``6c45f2c``)   r17 (``fa84737``)
==============================  ==================  ==================
setup, func, SS                 +47.2 ps            +85.6 ps
setup, func, TT and FF          +302.1, +370.9 ps   +321.8, +355.8 ps
hold, func, SS, TT and FF       +23.1, +11.9,       +26.5, +15.7,
                                +7.2 ps             +7.8 ps
setup, shift, SS, TT and FF     +516.6, +538.8,     +528.1, +545.8,
                                +550.2 ps           +554.9 ps
clk skew at SS (own check)      34.4 ps             24.4 ps
port register skew at SS        20.7 ps             10.6 ps
clock slew at TT                28.7 ps             30.1 ps
router violations               0                   0
static IR drop, VDD and VSS     0.54%, 1.08%        0.49%, 0.99%
power, workload at TT           114.7 mW            66.3 mW
cells, synthesis and layout     34,531, 41,570      35,514, 41,323
utilization (own check)         54.32%              55.31%
SLVT share (own check)          4.8%                2.9%
mutants, all and control        30 of 30, 19 of 20  29 of 30, 19 of 20
coverage, lines and branches    100%, 99.87%        100%, 99.87%
==============================  ==================  ==================

The INT16 revision adds 7.0% cells at synthesis over r16 (35,514 against 33,177). The survivors are
those of the base revision, ``scan_en`` at one sample bank's gate (number 18 here) and the
write-direction latch (108).
