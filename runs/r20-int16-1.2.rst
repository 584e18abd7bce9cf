r20: INT16 revision with spare cells, timed scan enable and a clock estimate that holds
=======================================================================================

The INT16 revision of release 1.2 takes every change of r19: the spares, the timed scan enable, the
extraction-rule estimate, and the gates on the element array's hold registers. The INT16 patch applies
unchanged. ``make int16-signoff SIGNOFF_ARGS=--record`` ran on the content of commit ``2aa1672`` in the
build folder of r19, after r19's flow had finished and beside its sign-off: the revision's flow from
synthesis, sign-off's extraction, one ECO round at those parasitics, then the whole sign-off and the own
checks, 29 minutes for the sign-off part.

The route stage left 17 pins over the slew limit on the flow's own extraction, all on nets that the
route stage's setup repair had buffered across the sample banks. The ECO round found 24 slew faults at
sign-off's parasitics and mended them with 38 buffers in 26 nets and 20 resized cells, and inserted 312
hold buffers for 14 endpoints under the hold margin of 5 ps; 65 nets were routed again, with 0
violations::

    PASS  frozen       3 of 3 items passed, 420 s
    PASS  power        4 of 4 items passed, 800 s
    PASS  rtl          7 of 7 items passed, 910 s
    PASS  ir           2 of 2 items passed, 918 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsp_tile_int16: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found the ports, pin order and outline equal to r19's base layout, and the 13 goals
passed, the power goal and the base outline among them. The own checks passed: scan shift through 16
chains, the four-state reset outputs, SLVT at 13.0% of 41,590 cells, the clock tree (``clk`` skew 18.1
ps at SS and 19.5 ps at FF, every SRAM lead at least 49.4 ps at FF), 507 of 507 location lines,
utilization at 54.75% and the spares, all 616 of which stand at the sites they have in r19.

Before and after
----------------

=====================================  ===========================  ===========================
figure                                 r17 (release 1.1)            r20
=====================================  ===========================  ===========================
setup at SS, TT, FF (func)             +85.6, +321.8, +355.8 ps     +127.9, +318.9, +351.0 ps
hold at SS, FF                         +26.5, +7.8 ps               +22.4, +7.1 ps
setup at SS (shift)                    +528.1 ps                    +518.0 ps
power (workload, TT)                   66.32 mW                     65.68 mW
IR drop, worst rail                    0.99% (VSS)                  0.59% (VSS, 4.1 mV)
cells at synthesis, placed             35,514, 41,323               35,262, 41,590
utilization (own check)                55.31%                       54.75%
SLVT share                             2.9%                         13.0%
``clk`` skew at SS                     24.4 ps                      18.1 ps
SRAM lead at FF, SS                    47.5 to 56.8, 80.5 to 91.7   49.4 to 62.9, 80.3 to 93.3
=====================================  ===========================  ===========================

Synthesis gave 252 fewer cells than for r17, 305 fewer in the element array, while for the base
revision it gave 795 more than for r16, 599 of them in the element array (``cells_by_unit.rpt`` of
each). The 16 gates are the only change of the RTL, so the counts move with how synthesis maps the
element array around them. The route stage's setup repair towards 100 ps raised the SLVT share to 13.0%, under the 35%
limit. By unit the element array fell from 8.26 to 7.86 mW and the clock tree from 2.93 to 2.72 mW
(``make power-split``).

Clock estimate
--------------

Mean clock arrival at the tree stage, on the global routes and on the finished layout at sign-off's
extraction (``make int16-report-clock-arrivals``); r17 was measured on its own databases with the
release 1.1 scripts.

==========================================  ===========================  ===========================
tree                                        r17, SS / FF (ps)            r20, SS / FF (ps)
==========================================  ===========================  ===========================
element pipeline, tree / global / final     259.1 / 294.8 / 259.5        268.2 / 271.8 / 273.5
                                            156.5 / 180.4 / 155.7        162.1 / 165.6 / 166.2
SRAM gates of fakeram_256x64                182.9 / 200.7 / 178.9        182.5 / 185.4 / 184.8
``clk`` trees, global less tree             +15.3 to +36.6               -0.1 to +6.0
                                            +8.7 to +26.0                +0.4 to +4.0
``clk`` trees, final less tree              -8.1 to +5.2                 +0.7 to +6.6
                                            -5.6 to +3.8                 +0.2 to +5.8
==========================================  ===========================  ===========================

The ``lite_clk`` trees arrive up to 27.9 ps later at SS on the finished layout than at the tree stage,
because the route stage adds a delay buffer at their root on the extracted wires to balance them to
``clk`` (here one of 21.4 ps).

Hold buffers by the endpoint each serves: tree stage, route stage and ECO round.

=========================  ================  ================  ======
cause                      r17               r20               change
=========================  ================  ================  ======
input ports                452, 181, 34      240, 64, 184      -179
scan inputs                222, 214, 27      229, 216, 53      +35
SRAM inputs                0, 11, 0          0, 0, 0           -11
other                      8, 321, 24        34, 229, 75       -15
total                      1,494             1,324             -170
=========================  ================  ================  ======

The route stage's share fell from 727 to 509, and its "other" class from 321 to 229. The ECO round
added more than in r17 (312 against 85): most serve input ports whose hold the flow met by under the
5 ps margin at its own extraction.

Scan enable
-----------

``make int16-report-scan-enable`` at sign-off's extraction: in shift mode the 5,800 scan-enable and
test-enable pins have +5,147.8 ps of setup slack at SS and +39.8 ps of hold slack at FF, and the worst
slew over the ``scan_en`` tree is 156.7 ps in either mode.

Mutants 18 (``scan_en`` at one sample bank's gate) and 108 (``write_inverse``) survive as in release 1.1.
