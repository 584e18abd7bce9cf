r25: the 1.0 GHz grade, first placement, global route and sign-off
===================================================================

The grade is the INT16 revision with the SATURATED interrupt in its RTL (``eco/int16.patch`` and
``eco/saturation.patch``, no patch of its own), placed and routed anew with ``clk`` at 1.000 ns and
``lite_clk`` at 2.000 ns in the INT16 revision's outline (``doc/int16_1g_grade.rst``). This run is the
flow as it stood for the 850 MHz revisions, with only the periods changed: ``CLK_PERIOD_PS=1000`` in the
constraints and an empty grade settings file.

==================================================================================  ====  =======
step, in ``build/int16_1g`` on 8 threads                                            exit  time
==================================================================================  ====  =======
``make int16-1g-route``: synthesis to detailed routing, content of ``3d421a3``      0     480 s
``make int16-1g-eco-signoff SIGNOFF_ARGS=--record``                                 0     1,965 s
the path class report at its three points, ``make int16-1g-power-split``, the       0     -
floorplan check on the final DEF, ``make int16-1g-views int16-1g-handoff``
==================================================================================  ====  =======

The sign-off target finished the layout, had sign-off extract it, ran the ECO round at those
parasitics, and then the whole sign-off (1,313 s) and the own checks, with the scripts of commit
``a1d3415``. Sign-off's lock check compared the locked limits, ``signoff/rsp_tile_1g.limits.toml``
among them.

From placement to routing
-------------------------

===========================================  ==========  =========  ===========================================
point                                        setup SS    hold FF    what the stage did
===========================================  ==========  =========  ===========================================
synthesis estimate                           -5 ps       n/a        36,012 cells, worst path to ``m_axis_tdata``
placement (ideal clocks)                     +48.2 ps    n/a        trial global route without overflow
clock trees, after repair                    +18.0 ps    +4.9 ps    845 buffers, 912 hold buffers
global route, before repair                  -3.1 ps     +2.1 ps    no overflow, TNS -9.8 ps
global route, after repair                   +52.0 ps    +5.7 ps    1,035 buffers, 19,757 cells resized
                                                                    (3,947 up, 2,848 down, 12,962 in Vt),
                                                                    645 hold buffers, no overflow
detailed route, flow's extraction            +100.0 ps   +4.1 ps    0 violations, ``lite_clk`` root +1 buffer
ECO round, then the flow's extraction        +99.1 ps    +5.4 ps    at sign-off's extraction: 7 slew faults
                                                                    (9 buffers, 7 resized), 132 hold buffers
                                                                    for 7 endpoints
sign-off                                     +103.2 ps   +4.5 ps    SIGNOFF PASS
===========================================  ==========  =========  ===========================================

Global route was within 5% of the period (-3.1 ps before its repair, +52.0 ps after), with no overflow,
so detailed routing ran in the same stage, as the route stage allows at -35 ps or better.

Paths by class
--------------

``make int16-1g-path-classes`` (``scripts/path_classes.tcl``) gives the worst setup slack at SS in the
func mode for each class of path and each unit, from the worst path into each endpoint, at three points:
placement as the place stage times it (ideal clocks, the kit's wire values); the tree database's global
route before the route stage's repair (propagated clocks, the extraction rules), which gives the route
stage's own -3.1 ps; and the final layout at sign-off's SS extraction, which gives +104.6 ps against
sign-off's +103.2 ps. An endpoint counts once, in the class of its worst path, so a class whose paths are
never the worst into their endpoints (SRAM outputs after the tree) has no row there; the third table gives
the worst path from the SRAMs, the twiddle unit, the crossbar and ``core_rst_q`` and to the stream ports
whatever its endpoint.

======================================  ========  ========  ========  =========
class (each endpoint's worst path)      place     global    final     endpoints
======================================  ========  ========  ========  =========
SRAM inputs                               +153.5     +21.0    +108.3       1884
SRAM outputs                              +173.2       n/a       n/a         12
clock crossing clk to ``lite_clk``        +632.4    +598.0    +589.6         36
clock crossing ``lite_clk`` to clk        +208.2    +171.7    +136.8        105
converter                                  +48.2      -3.1    +127.9       1546
converter from input port                 +392.1    +287.7    +253.3        128
crossbar                                   +64.1      +2.3    +122.4       1999
element 0 FMA stage 1                      +61.2     +49.8    +123.3        188
element 0 FMA stage 2                      +63.6      +6.8    +114.7        278
element 0 FMA stage 3                      +50.6     +47.5    +117.5        196
element 0 FMA stage 4                      +90.5     +54.9    +117.9         64
element 1 FMA stage 1                      +69.7     +58.8    +130.3        188
element 1 FMA stage 2                      +74.2     +53.4    +119.9        278
element 1 FMA stage 3                      +49.9     +47.1    +122.0        196
element 1 FMA stage 4                      +80.2     +76.4    +122.3         64
element 2 FMA stage 1                      +61.4     +87.7    +134.8        188
element 2 FMA stage 2                      +50.2     +46.9    +121.4        278
element 2 FMA stage 3                      +71.9     +62.1    +114.2        195
element 2 FMA stage 4                      +60.0     +75.6    +125.5         64
element 3 FMA stage 1                      +86.0     +52.8    +137.5        188
element 3 FMA stage 2                      +55.4     +20.1    +115.6        277
element 3 FMA stage 3                      +52.6     +50.2    +114.7        196
element 3 FMA stage 4                      +87.6     +51.3    +130.3         64
input port ``lite_rst_n``                 +416.6    +452.6    +453.4          1
input port ``m_axis_tready``               +88.7     +34.6    +104.6         16
input port ``rst_n``                      +349.3    +395.4    +395.7          1
input port ``s_axil``                     +533.6    +483.8    +452.0         61
input port ``s_axis``                     +131.4    +116.6    +129.5         14
input port scan                           +392.9    +281.8    +267.1         16
other ``core_reset_delay_q$_DFF_P_``      +845.8    +775.9    +768.9          2
other ``core_rst_q$_DFF_P_``              +816.8    +776.4    +782.0          2
other ``u_addr_gen``                      +118.3     +79.8    +127.8       1056
other ``u_ctrl_regs``                     +391.2    +171.2    +214.1        181
other ``u_element_array``                 +437.5    +340.4    +352.2       1099
other ``u_element_array`` element 0       +302.3    +281.2    +310.9         80
other ``u_element_array`` element 1       +302.4    +280.6    +310.6         75
other ``u_element_array`` element 2       +419.1    +362.0    +400.0         88
other ``u_element_array`` element 3       +454.9    +391.9    +426.8         75
other ``u_lite_slave``                   +1685.7   +1636.7   +1589.0         98
other ``u_sequencer``                     +341.3    +191.4    +265.4       1356
other ``u_stream_in``                     +536.8    +248.5    +241.1         78
other ``u_stream_out``                     +70.8      -0.5    +134.4        109
other ``u_sync_lite_rst``                +1741.4   +1747.9   +1739.6          3
other ``u_sync_rst``                      +847.6    +815.2    +780.4          3
output port irq                           +100.7    +110.3    +133.5          1
output port ``m_axis``                    +115.8     +71.6    +135.8        130
output port ``s_axil``                    +513.3    +467.7    +425.6         39
output port ``s_axis``                    +193.7     +65.6    +141.6          1
output port scan                          +172.8    +102.6    +181.4         16
twiddle fan-out                           +220.8    +232.1    +239.8        408
======================================  ========  ========  ========  =========

================================  ========  ========  ========  =========
unit (by endpoint)                place     global    final     endpoints
================================  ========  ========  ========  =========
SRAM wrappers ``g_coef``            +373.3    +173.1    +286.3        556
SRAM wrappers ``g_group``           +153.5     +21.0    +108.3       1200
SRAM wrappers ``g_twiddle``         +541.7    +349.3    +401.5        150
``core_reset_delay_q$_DFF_P_``      +830.2    +775.9    +768.9          2
``core_rst_q$_DFF_P_``              +816.8    +776.4    +782.0          2
ports                               +100.7     +65.6    +133.5        187
``u_addr_gen``                      +118.3     +79.8    +127.8       1084
``u_bank_xbar``                      +64.1      +2.3    +122.4       1899
``u_ctrl_regs``                     +208.2    +171.2    +136.8        286
``u_element_array``                 +437.5    +340.4    +352.2       1127
``u_element_array`` element 0        +50.6      +6.8    +114.7        810
``u_element_array`` element 1        +49.9     +47.1    +119.9        803
``u_element_array`` element 2        +50.2     +46.9    +114.2        815
``u_element_array`` element 3        +52.6     +20.1    +114.7        802
``u_lite_slave``                    +533.6    +483.8    +452.0        196
``u_sequencer``                     +341.3    +191.4    +265.4       1356
``u_stream_in``                     +131.4    +116.6    +129.5        350
``u_stream_out``                     +48.2      -3.1    +104.6       1556
``u_sync_lite_rst``                 +416.6    +452.6    +453.4          4
``u_sync_rst``                      +349.3    +395.4    +395.7          4
``u_twiddle_unit``                  +220.8    +232.1    +239.8        420
================================  ========  ========  ========  =========

=========================================  ========  ========  ========  =========
worst path from or to                      place     global    final     endpoints
=========================================  ========  ========  ========  =========
from ``core_rst_q``                          +122.6    +111.0    +172.3          -
from ``core_rst_q`` to ``m_axis_tlast``      +122.6    +202.9    +219.9          -
from the SRAM outputs                        +173.2    +302.9    +324.7          -
from the crossbar                             +57.5      +6.4    +130.3          -
from the twiddle unit                         +85.4     +66.8    +150.4          -
to irq                                       +100.7    +110.3    +133.5          -
to ``m_axis_tdata``                          +115.8     +71.6    +135.8          -
to ``m_axis_tlast``                          +122.6    +158.5    +140.7          -
to ``m_axis_tvalid``                         +131.2    +139.4    +140.0          -
to ``s_axis_tready``                         +193.7     +65.6    +141.6          -
=========================================  ========  ========  ========  =========

Causes and fixes
----------------

Every class closed in this run without a change of RTL or setting: the only fix was the flow's own
repair on the global routes, which works towards +100 ps, and the ECO round. The classes within 35 ps of
failing on the global routes before that repair, read from their worst paths:

=========================  ==============================================================  ======================  ==================
class                      cause, from the worst path before repair                        fix                     before, after (ps)
=========================  ==============================================================  ======================  ==================
converter                  logic depth: 22 cells and 908 ps from ``exponent_q`` through    repair (sizing, Vt)     -3.1, +127.9
                           the shift's adders, the clamp and overflow terms and the
                           slot multiplexer into ``slot_q``; the slot clocks, behind
                           their gates, came 46 ps earlier than ``exponent_q``'s with
                           the derates
``stream_out`` flags       the same converter terms into each slot's ``saturated_q``       repair                  -0.5, +134.4
crossbar                   logic depth: 23 cells from ``load_data_q`` through the bank     repair                  +2.3, +122.4
                           address adders to ``load_beat``
element FMA stage 2        logic depth: the significand product's adder rows, five         repair                  +6.8, +114.7
                           full adders in series after a fan-out of 19
SRAM inputs                distance: ``load_beat`` to the write data across the macro      repair (rebuffering)    +21.0, +108.3
                           columns, six inverters and buffers of 70 to 120 ps each
``m_axis_tready`` input    after the 470 ps budget, a fan-out of 17 and the slot count     repair                  +34.6, +104.6
                           adders into ``unload_valid_q``
=========================  ==============================================================  ======================  ==================

The crossings between ``clk`` and ``lite_clk`` kept 136.8 ps or more, the twiddle unit's fan-out
239.8 ps, the SRAM outputs 324.7 ps, and every port class 104.6 ps or more at sign-off's extraction. No
physical lever (SLVT beyond what the repair chose, the element array's placement, useful skew, the port
registers' place and clock, the repair targets) and no RTL change was needed, so none was taken, and the
read-to-write loop stays at 19 cycles.

The known case: at 850 MHz, r14 measured the path from ``core_rst_q`` to ``m_axis_tlast`` at about 529 ps
from the mean clock arrival at SS. Here it has +202.9 ps of slack on the global routes and +219.9 ps at
sign-off's extraction: ``core_rst_q`` drives 23 loads after the flow's buffering, and its data reaches the
port 544.6 ps after the edge, 236.9 ps after its own clock pin (``OAI21``, ``AOI21`` and the output
buffer), against 764.5 ps required. The worst path to ``m_axis_tlast`` now starts at ``read_slot_q[0]``,
at +140.7 ps.

Sign-off
--------

::

    PASS  frozen       3 of 3 items passed, 535 s
    PASS  power        4 of 4 items passed, 1051 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  ir           2 of 2 items passed, 1260 s
    PASS  sdc          21 of 21 items passed, 1313 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable, as the configuration had no row in ``runs/signoff.csv``; the run
wrote its 16 figures there. The frozen check found the ports, pin order and outline equal to the INT16
layout of release 1.2, and the 13 goals passed: 80,336 element-cycles, die area 29,666 um2, 77.73 mW, and
the INT16 outline and macro area. The bench (16 items, its 12 runs on the grade's RTL among them), the
gate-level runs on its netlists (24 items), coverage and mutants passed; the mutant check's two survivors
are those of the INT16 revision (18 and 108).

The own checks passed: scan shift through 16 chains, the reset outputs, SLVT at 13.0% of 43,590 cells,
the clock tree (``clk`` skew 22.6 ps at SS and 17.4 ps at FF, ``lite_clk`` 2.4 and 4.6 ps, every SRAM lead
50.8 to 59.5 ps at FF and 85.5 to 95.3 ps at SS), 507 of 507 location lines, utilization 55.75%, and the
spares: all 616 at the base revision's sites, none used, 484 gates and 44 flops free. The floorplan check
on the final DEF passed (chains of 376 to 378 ``clk`` flops and 100 ``lite_clk`` flops).

Figures
-------

=====================================  ===============================  ===============================
figure                                 INT16, 850 MHz (r20)             1.0 GHz grade (r25)
=====================================  ===============================  ===============================
setup at SS, TT, FF (func)             +127.9, +318.9, +351.0 ps        +103.2, +197.7, +217.4 ps
setup at SS (shift)                    +518.0 ps                        +395.7 ps
hold at SS, FF                         +22.4, +7.1 ps                   +18.2, +4.5 ps
port register skew at SS, clk          11.3 ps                          11.3 ps (limit 50)
power (workload, TT)                   65.68 mW                         77.73 mW (goal 88.0)
cells, SRAM Liberty, SRAM estimate     14.50, 7.18, 44.00 mW            18.00, 7.96, 51.77 mW
IR drop, worst rail                    0.59% (VSS, 4.1 mV)              0.70% (VDD, 4.87 mV)
cells at synthesis, placed             35,262, 41,590                   35,990, 43,590
utilization (own check), as placed     54.75%, 60.54%                   55.75%, 62.77%
SLVT share                             13.0%                            13.0%
wire length                            626,544 um                       637,571 um
=====================================  ===============================  ===============================

By unit (``make int16-1g-power-split``), the elements take 9.72 mW, the clock tree 3.66 mW, the
crossbar 2.50 mW and the SRAMs' Liberty power 7.96 mW of the 25.96 mW of instance power.

Utilization
-----------

The own check counts the synthesized netlist with flops as scan flops: 5,529.4 um2, 55.75% of the core
less macros, against the INT16 revision's 54.75%. The whole rise of 1.00 point comes from synthesis at the
faster clock (728 more cells), none of it from repair. As placed, layout added 696.1 um2 over the netlist,
against 573.5 um2 in the INT16 layout of r20:

======================================  ==================  ==================
cells layout added over the netlist     INT16 (r20), um2    grade (r25), um2
======================================  ==================  ==================
resized netlist cells                   +35.4 (4,993)       +67.1 (5,883)
clock tree                              +87.1 (393)         +114.4 (643)
hold buffers                            +107.3 (1,324)      +133.8 (1,689)
port buffers                            +32.5 (397)         +29.4 (397)
repair buffers                          +323.4 (3,942)      +322.1 (4,179)
logic the repair rebuilt                +37.3 (351)         +150.8 (1,401)
netlist cells the repair removed        -50.4 (715)         -122.4 (1,346)
other                                   +0.9 (20)           +0.9 (21)
total                                   +573.5              +696.1
======================================  ==================  ==================

Of the 122.6 um2 more, the repair's upsizing, buffering and rebuilt logic net of what it removed are
+68.8 um2 (0.69 point), the clock tree +27.3 and hold buffers +26.5.

Period margin
-------------

After the run, ``make int16-1g-report-period-margin MARGIN_PERIOD_PS=P`` (``scripts/period_margin.tcl``)
timed r25's final layout at sign-off's SS and FF parasitics with the ``clk`` period set to P and
``lite_clk`` at twice it, the port budgets unchanged in ns. It is static timing of the same layout, not
a sign-off; at 1,000 ps it reads setup +104.6 ps at SS, 1.4 ps more than sign-off, and hold +18.0 ps at
SS and +4.5 ps at FF, which do not move with the period.

==========  ==============  ==============  ==============================================
period      setup at SS     setup at FF     worst path at SS
==========  ==============  ==============  ==============================================
1,000 ps    +104.6 ps       +201.3 ps       ``m_axis_tready`` to ``unload_valid_q``
917 ps      +21.6 ps        +118.3 ps       the same
897 ps      +1.6 ps         +98.3 ps        the same
895 ps      -0.4 ps         +96.3 ps        the same
==========  ==============  ==============  ==============================================

Taking sign-off's 1.4 ps off, the layout meets setup at SS down to about 897 ps (1.115 GHz), and keeps
the +20 ps target down to about 919 ps (1.088 GHz). The path that binds is an input port path, whose
470 ps budget does not shrink with the period.

Open
----

- Hold at FF is +4.5 ps, 2.6 ps under the INT16 revision's, from the ECO round's hold margin of 5 ps.
- The period margin above is static timing of this layout, not a sign-off at a shorter period.
