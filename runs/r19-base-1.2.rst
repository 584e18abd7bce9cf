r19: base revision with spare cells, timed scan enable and a clock estimate that holds
======================================================================================

Release 1.1 (r16) had no spare cells, held ``scan_en`` at 1 in shift mode so that its paths were never
timed, and estimated the clock trees on the platform's per-layer values, on which the global routes
read every tree 18 to 38 ps later at SS than sign-off's extraction. The route stage then repaired hold
against skew that the finished layout does not have (563 of its 983 hold buffers served neither a port,
a scan input nor an SRAM input), and a clock gate on each of the element array's hold registers could
not be kept. This run is the base revision of release 1.2 with:

- 44 spare clusters of 12 cells and two tie cells on a 20 um grid, fixed after the first global
  placement (commit ``f33897c``, Floorplan document, section Spare cells);
- ``scan_en`` timed in shift mode within the scan ports' 4.0 ns budget, and the reset crossing listed
  for shift mode, where the synchronizers' inputs are now live (``a869ee9``);
- every stage from the tree on estimating wires with the kit's extraction rules, SRAM clocks asked
  90 ps early and the route stage repairing setup towards 100 ps (``bf79332``);
- one ECO round at sign-off's extraction ahead of sign-off, as the INT16 revision already had
  (``147a5f8``);
- a clock gate on each of the 16 hold registers of the element array (``2aa1672``).

``make signoff SIGNOFF_ARGS=--record`` ran on the content of commit ``2aa1672`` in an empty build folder,
from synthesis to the own checks, 35 minutes on 8 threads::

    PASS  rtl          7 of 7 items passed, 1118 s
    PASS  power        4 of 4 items passed, 1129 s
    PASS  ir           2 of 2 items passed, 1215 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed: scan shift through 16 chains, the four-state reset outputs, SLVT at 7.2% of
40,006 cells, the clock tree (``clk`` skew 20.7 ps at SS and 19.1 ps at FF, every SRAM lead at least
45.2 ps at FF), 507 of 507 location lines, utilization at 51.98% and the spares (nearest cluster at most
24.6 um from any point of the rows).

Before and after
----------------

=====================================  ===========================  ===========================
figure                                 r16 (release 1.1)            r19
=====================================  ===========================  ===========================
setup at SS, TT, FF (func)             +96.9, +318.3, +370.0 ps     +124.1, +316.8, +352.1 ps
hold at SS, FF                         +20.0, +5.7 ps               +23.2, +7.1 ps
setup at SS (shift)                    +487.1 ps                    +513.6 ps
power (workload, TT)                   66.15 mW                     65.56 mW
standard cells, SRAM Liberty           15.0, 7.2 mW                 14.38, 7.18 mW
IR drop, worst rail                    0.77% (VDD)                  0.83% (VDD, 5.8 mV)
cells at synthesis, placed             33,177, 39,628               33,972, 40,006
utilization (own check)                51.89%                       51.98%
SLVT share                             7.4%                         7.2%
``clk`` skew at SS                     30.3 ps                      20.7 ps
SRAM lead at FF, SS                    44.4 to 58.8, 78.2 to 92.8   45.2 to 63.0, 79.1 to 100.0
spare cells, tie cells                 none                         528 (66.1 um2), 88 (3.8 um2)
=====================================  ===========================  ===========================

Synthesis gave 795 more cells than for r16, 599 of them in the element array, so utilization rose
to 51.98%, within its bound of 52% by 0.02 points. Power fell by 0.59 mW: the element array from 8.32 to 7.93 mW with the hold registers gated, the
clock tree from 2.93 to 2.69 mW with fewer hold buffers on leaf nets (``make power-split``). A first
layout with the hold register gates, whose registers still formed an array in the RTL, drew 65.81 mW
against 66.22 mW for the same flow without them. That layout failed sign-off's RTL check, because the
array written under 16 clocks read as a memory there, so the registers are now held in each generate
block.

Clock estimate
--------------

Mean clock arrival of each tree at the tree stage, on the global routes and on the finished layout at
sign-off's extraction (``make report-clock-arrivals``). r16 was measured on its own databases with the
release 1.1 scripts.

==========================================  ===========================  ===========================
tree                                        r16, SS / FF (ps)            r19, SS / FF (ps)
==========================================  ===========================  ===========================
element pipeline, tree / global / final     277.0 / 315.4 / 277.1        252.4 / 256.8 / 259.6
                                            166.4 / 192.6 / 166.1        151.1 / 154.0 / 155.8
SRAM gates of fakeram_256x64                193.0 / 215.3 / 189.0        164.1 / 165.7 / 168.2
``clk`` trees, global less tree             +17.7 to +38.4               -1.9 to +4.4
                                            +11.6 to +26.2               -1.5 to +2.9
``clk`` trees, final less tree              -11.1 to +2.7                -1.6 to +10.6
                                            -7.4 to +0.6                 -1.6 to +6.5
==========================================  ===========================  ===========================

The cause lay in the estimate, not in the tree stage. The global router put the element tree's gate
output on M4 and M5 (246 um, 44.3 fF) where the detailed router put it on M6 and M7 (218 um, 32.4 fF),
and its leaves on M2 and M3 for 86% of their length against 60%; with the per-layer values the extra
load slowed every buffer from the root on. The clock layer setting that the tree stage made was ignored
for the trunks. With the extraction rules both estimates follow extraction.

Hold buffers by the endpoint each serves, tree stage and route stage (``make report-hold-causes``, and
the same script on the tree and routed databases), and the ECO round:

=========================  ===========  ================  ======
cause                      r16          r19               change
=========================  ===========  ================  ======
input ports                616, 145     741, 98, 27       +105
scan inputs                290, 254     221, 140, 73      -110
SRAM inputs                5, 21        9, 4, 0           -13
other                      88, 563      54, 169, 20       -408
total                      1,982        1,556             -426
=========================  ===========  ================  ======

The route stage's share fell from 983 to 411, and its "other" class from 563 to 169. The ECO round,
which r16 did not have, added 120.

Scan enable and spares
----------------------

``make report-scan-enable`` at sign-off's extraction: in shift mode the 5,522 scan-enable and
test-enable pins have +4,726.7 ps of setup slack at SS and +30.8 ps of hold slack at FF, and the worst
slew over the ``scan_en`` tree is 181.7 ps in either mode (limit 320 ps). Functional mode holds
``scan_en`` at 0. Eight of the tree stage's hold buffers serve ``scan_en``.

The spare plan and its measured capacity are in the Floorplan document, section Spare cells. The spares
draw 1 uW of leakage.

What failed on the way
----------------------

A first layout with the spares and the timed scan enable, on the release 1.1 clock estimate, failed
sign-off twice: the reset crossing in shift mode had no entry, and six pins of one crossbar net that the
route stage's setup repair had buffered across the macro columns read up to 343 ps of slew. The route
stage now repairs slew again after its setup repair, and sign-off goes through the ECO round. A second
base layout of that day was judged by a sign-off run that read another build folder, because the
configuration names ``build/``; it was discarded, and every run since builds in the folder that
``build`` points to. Mutants 16 (``scan_en`` at one sample bank's gate) and 107 (``write_inverse``)
survive as in release 1.1.

Arrivals by tree
----------------

Mean clock arrival of each tree in ps, from ``make report-clock-arrivals`` (and its script run with the
release 1.1 settings on r16's databases). Trees of one kind are given as the range of their means.
The spare flops are no sinks.

r19:

========================================  ============================================  ============================================
clock, tree                               SS: tree / global / final                     FF: tree / global / final
========================================  ============================================  ============================================
clk crossbar group gates (2)              249.5-250.4 / 251.4-251.9 / 250.8-253.8       144.8-148.1 / 145.4-148.3 / 146.6-147.7
clk crossbar read gates (4)               250.6-252.8 / 253.5-255.8 / 259.7-262.0       150.9-153.7 / 153.0-155.6 / 156.8-159.7
clk crossbar table gate                   252.2 / 250.3 / 250.6                         147.4 / 145.9 / 145.8
clk element hold gates (16)               250.5-257.8 / 252.6-260.2 / 256.2-263.4       147.1-153.0 / 148.5-154.0 / 149.8-157.2
clk element pipeline gate                 252.4 / 256.8 / 259.6                         151.1 / 154.0 / 155.8
clk sequencer entry gates (8)             251.8-261.1 / 253.3-262.3 / 253.8-264.4       150.3-159.3 / 150.9-159.7 / 151.1-160.9
clk stream out slot gates (5)             252.1-253.5 / 254.4-256.1 / 261.2-263.2       151.7-153.8 / 153.3-155.3 / 158.2-159.7
clk SRAM gates, fakeram_256x128           164.1 / 165.3 / 169.1                         98.2 / 98.8 / 100.9
clk SRAM gates, fakeram_256x64            164.1 / 165.7 / 168.2                         96.9 / 97.6 / 99.0
clk top                                   252.2 / 254.0 / 258.2                         153.5 / 154.6 / 156.8
clk u_addr_gen                            251.5 / 252.6 / 254.6                         150.2 / 150.7 / 151.8
clk u_bank_xbar                           252.0 / 254.6 / 259.3                         149.8 / 151.3 / 154.2
clk u_ctrl_regs                           256.9 / 258.9 / 260.8                         155.2 / 156.5 / 157.3
clk u_sequencer                           253.1 / 255.2 / 256.9                         153.0 / 154.4 / 155.2
clk u_stream_in                           253.2 / 255.9 / 261.0                         153.7 / 155.3 / 158.4
clk u_stream_out                          252.7 / 255.1 / 258.6                         149.1 / 150.4 / 152.7
clk u_sync_rst                            250.1 / 251.5 / 252.0                         145.0 / 145.6 / 145.9
clk u_twiddle_unit                        249.8 / 252.2 / 255.1                         145.7 / 147.0 / 148.7
lite_clk u_lite_slave                     254.1 / 255.5 / 256.4                         158.5 / 158.9 / 160.0
lite_clk u_sync_lite_rst                  255.2 / 257.8 / 258.3                         157.6 / 159.2 / 159.8
========================================  ============================================  ============================================

r16:

========================================  ============================================  ============================================
clock, tree                               SS: tree / global / final                     FF: tree / global / final
========================================  ============================================  ============================================
clk crossbar group gates (2)              270.2-270.5 / 302.0-304.0 / 269.6-271.1       162.4-163.9 / 184.0-186.1 / 162.0-162.8
clk crossbar read gates (4)               271.3-274.8 / 300.4-303.9 / 269.5-275.6       160.7-164.3 / 178.1-184.7 / 160.5-162.5
clk crossbar table gate                   273.6 / 294.8 / 269.4                         159.5 / 171.4 / 156.5
clk element pipeline gate                 277.0 / 315.4 / 277.1                         166.4 / 192.6 / 166.1
clk sequencer entry gates (8)             272.4-276.1 / 290.7-296.6 / 261.3-268.3       163.6-165.7 / 175.3-178.1 / 156.2-160.3
clk stream out slot gates (5)             273.6-274.9 / 305.5-307.2 / 272.8-274.2       166.3-167.2 / 187.9-188.7 / 166.1-167.1
clk SRAM gates, fakeram_256x128           193.1 / 212.7 / 188.3                         116.5 / 129.9 / 112.8
clk SRAM gates, fakeram_256x64            193.0 / 215.3 / 189.0                         116.2 / 132.2 / 113.2
clk top                                   271.3 / 293.5 / 263.4                         163.9 / 177.9 / 158.6
clk u_addr_gen                            273.5 / 302.2 / 269.6                         164.4 / 184.5 / 161.6
clk u_bank_xbar                           272.1 / 303.7 / 272.9                         163.8 / 184.8 / 163.8
clk u_ctrl_regs                           274.5 / 295.2 / 265.8                         164.8 / 178.4 / 159.3
clk u_sequencer                           275.2 / 299.6 / 267.2                         165.5 / 182.5 / 160.6
clk u_stream_in                           273.8 / 302.4 / 271.2                         165.3 / 185.0 / 163.6
clk u_stream_out                          272.4 / 301.2 / 270.8                         163.3 / 182.3 / 161.9
clk u_sync_rst                            270.0 / 292.3 / 262.6                         162.6 / 176.8 / 157.8
clk u_twiddle_unit                        272.2 / 307.2 / 274.9                         163.3 / 186.6 / 163.9
lite_clk u_lite_slave                     272.0 / 283.1 / 255.5                         163.3 / 172.9 / 152.9
lite_clk u_sync_lite_rst                  273.4 / 293.4 / 261.8                         162.9 / 179.8 / 156.7
========================================  ============================================  ============================================
