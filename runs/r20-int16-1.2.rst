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

Arrivals by tree
----------------

Mean clock arrival of each tree in ps, from ``make report-clock-arrivals`` (and its script run with the
release 1.1 settings on r17's databases). Trees of one kind are given as the range of their means.
The spare flops are no sinks.

r20:

========================================  ============================================  ============================================
clock, tree                               SS: tree / global / final                     FF: tree / global / final
========================================  ============================================  ============================================
clk crossbar group gates (2)              266.7-270.2 / 272.0-272.8 / 272.0-273.3       155.5-165.1 / 158.4-166.4 / 158.3-166.9
clk crossbar read gates (4)               263.5-267.3 / 267.8-270.8 / 269.1-271.7       158.3-160.4 / 161.5-163.2 / 162.4-164.3
clk crossbar table gate                   269.6 / 273.6 / 272.5                         162.6 / 164.6 / 164.2
clk element hold gates (16)               265.4-269.1 / 266.8-273.8 / 269.3-274.2       159.4-162.9 / 162.1-166.2 / 161.9-168.7
clk element pipeline gate                 268.2 / 271.8 / 273.5                         162.1 / 165.6 / 166.2
clk sequencer entry gates (8)             265.1-266.9 / 266.6-268.9 / 266.1-268.8       160.4-162.5 / 160.8-163.9 / 160.9-164.0
clk stream out slot gates (5)             263.4-264.9 / 266.6-268.4 / 267.2-270.4       159.4-160.6 / 161.5-163.1 / 161.4-163.7
clk u_stream_out.u_low_clock_gate         264.2 / 269.0 / 270.2                         157.9 / 161.7 / 161.8
clk SRAM gates, fakeram_256x128           179.8 / 182.2 / 181.4                         105.1 / 106.8 / 106.0
clk SRAM gates, fakeram_256x64            182.5 / 185.4 / 184.8                         108.7 / 110.8 / 110.2
clk top                                   266.2 / 271.0 / 271.4                         160.6 / 164.1 / 164.7
clk u_addr_gen                            269.9 / 272.3 / 272.5                         160.3 / 161.8 / 161.9
clk u_bank_xbar                           266.7 / 270.5 / 271.8                         159.7 / 162.3 / 163.1
clk u_ctrl_regs                           267.7 / 271.7 / 272.2                         161.6 / 164.5 / 165.0
clk u_sequencer                           268.4 / 271.5 / 271.7                         161.8 / 164.0 / 164.2
clk u_stream_in                           267.4 / 271.3 / 271.3                         161.2 / 164.0 / 164.1
clk u_stream_out                          266.7 / 270.6 / 271.0                         160.2 / 162.8 / 163.0
clk u_sync_rst                            265.1 / 268.3 / 268.5                         156.2 / 157.8 / 158.3
clk u_twiddle_unit                        267.1 / 270.2 / 271.9                         158.0 / 160.1 / 161.1
lite_clk u_lite_slave                     256.0 / 257.6 / 283.9                         154.5 / 156.0 / 171.5
lite_clk u_sync_lite_rst                  256.2 / 255.8 / 280.8                         154.5 / 154.2 / 168.7
========================================  ============================================  ============================================

r17:

========================================  ============================================  ============================================
clock, tree                               SS: tree / global / final                     FF: tree / global / final
========================================  ============================================  ============================================
clk crossbar group gates (2)              258.2-258.5 / 289.5-290.6 / 258.4-259.2       156.0-157.2 / 177.8-180.3 / 156.3-157.8
clk crossbar read gates (4)               257.6-260.6 / 293.6-297.0 / 260.2-265.8       152.8-155.6 / 178.7-181.5 / 154.6-159.3
clk crossbar table gate                   257.4 / 272.7 / 251.9                         153.4 / 162.1 / 149.9
clk element pipeline gate                 259.1 / 294.8 / 259.5                         156.5 / 180.4 / 155.7
clk sequencer entry gates (8)             258.3-260.0 / 277.3-280.8 / 251.2-254.8       157.0-158.4 / 167.8-171.0 / 152.6-154.3
clk stream out slot gates (5)             257.2-258.1 / 281.9-285.8 / 252.9-254.9       154.3-155.3 / 171.6-174.2 / 151.2-152.6
clk u_stream_out.u_low_clock_gate         258.5 / 286.6 / 255.7                         154.6 / 174.0 / 152.3
clk SRAM gates, fakeram_256x128           184.4 / 200.4 / 179.5                         111.5 / 122.9 / 108.1
clk SRAM gates, fakeram_256x64            182.9 / 200.7 / 178.9                         108.7 / 120.9 / 105.9
clk top                                   266.4 / 282.6 / 262.1                         157.7 / 167.1 / 155.2
clk u_addr_gen                            261.2 / 278.7 / 256.9                         156.6 / 167.4 / 154.1
clk u_bank_xbar                           261.5 / 291.1 / 264.5                         156.7 / 175.8 / 158.3
clk u_ctrl_regs                           260.5 / 282.4 / 258.1                         158.6 / 171.0 / 156.5
clk u_sequencer                           261.4 / 281.2 / 256.9                         158.6 / 170.1 / 155.5
clk u_stream_in                           262.9 / 290.0 / 264.4                         156.9 / 174.6 / 157.8
clk u_stream_out                          260.2 / 288.6 / 262.6                         155.9 / 174.8 / 157.4
clk u_sync_rst                            266.3 / 282.3 / 261.9                         157.6 / 166.8 / 155.0
clk u_twiddle_unit                        262.0 / 293.8 / 266.5                         156.8 / 177.1 / 159.1
lite_clk u_lite_slave                     247.5 / 258.6 / 261.3                         153.9 / 162.3 / 160.5
lite_clk u_sync_lite_rst                  247.6 / 265.6 / 262.9                         151.1 / 165.9 / 159.9
========================================  ============================================  ============================================
