r27: the 1.2 GHz grade, first placement, global route and sign-off
==================================================================

The grade is the INT16 revision with the SATURATED interrupt in its RTL (``eco/int16.patch`` and
``eco/saturation.patch``), placed and routed anew with ``clk`` at 0.833 ns and ``lite_clk`` at 1.666 ns in
the INT16 revision's outline, pins and macro sites (``doc/int16_1200mhz_grade.rst``). This run is the flow
as it stood for the 1.0 GHz grade, with the periods changed and the route stage's repair target set to
30 ps in the grade's settings (commit ``f885b67``). It had no RTL patch of its own.

=========================================================================  ====  =======
step, in ``build/int16_1200mhz`` on 8 threads                              exit  time
=========================================================================  ====  =======
``make int16-1200mhz-cts``: synthesis to the clock trees                   0     303 s
``make int16-1200mhz-path-classes`` at placement and global route          0     -
``make int16-1200mhz-layout``: routing, extraction, ECO round              0     701 s
``make int16-1200mhz-eco-signoff SIGNOFF_ARGS=--record``                   2     2,216 s
path classes at sign-off's extraction, power split, spares, period margin  0     -
=========================================================================  ====  =======

The sign-off ran beside a full CI run on the same machine, so its time is not comparable with r25's.
Sign-off gave SIGNOFF PASS; the target failed because the own checks stop at the utilization check.

From placement to routing
-------------------------

===========================================  ==========  =========  ===========================================
point                                        setup SS    hold FF    what the stage did
===========================================  ==========  =========  ===========================================
synthesis estimate                           -102 ps     n/a        37,568 cells (35,990 at 1.0 GHz), area
                                                                    23,125.2 um2; worst path to ``m_axis_tlast``
placement (ideal clocks)                     +35.3 ps    n/a        SLVT 29.2% of 43,050 cells
clock trees, after repair                    +21.3 ps    +5.2 ps    648 hold buffers
global route, before repair                  +6.6 ps     +2.9 ps    no overflow
global route, after repair                   +25.8 ps    +6.2 ps    752 buffers, 11,059 cells resized
                                                                    (6,582 in Vt), 497 hold buffers
detailed route, flow's extraction            +32.2 ps    +5.6 ps    0 violations
sign-off's extraction, before the ECO round  +38.1 ps    +5.6 ps    9 slew faults
ECO round, then the flow's extraction        +31.9 ps    +6.5 ps    107 cells, 94 of them hold buffers
sign-off                                     +41.0 ps    +6.5 ps    SIGNOFF PASS
===========================================  ==========  =========  ===========================================

Global route was within 5% of the period before its repair, with no overflow, so detailed routing ran
in the same stage.

Paths by class
--------------

``make int16-1200mhz-path-classes``: the worst setup slack at SS in the func mode by class and by unit,
at placement, on the tree database's global route before the route stage's repair, and on the final
layout at sign-off's SS extraction (+38.1 ps there, against sign-off's +41.0 ps).

====================================  =======  =======  =======  =========
class                                   place   global    final  endpoints
====================================  =======  =======  =======  =========
SRAM inputs                            +126.8     +6.6    +48.3       1884
SRAM outputs                           +219.2      n/a      n/a         78
clock crossing clk to ``lite_clk``     +429.9   +338.3   +309.7         36
clock crossing ``lite_clk`` to clk     +211.4   +120.9   +107.6        108
converter                               +73.7    +41.9    +75.5       1546
converter from input port              +227.1   +137.0    +90.9        128
crossbar                                +49.5    +15.3    +40.8       1999
element 0 FMA stage 1                   +56.2    +37.4    +71.2        188
element 0 FMA stage 2                   +47.5    +43.9    +58.1        278
element 0 FMA stage 3                   +35.9    +21.7    +60.4        196
element 0 FMA stage 4                   +45.2    +41.2    +57.3         64
element 1 FMA stage 1                   +78.8    +42.7    +84.0        187
element 1 FMA stage 2                   +36.2    +35.7    +50.8        278
element 1 FMA stage 3                   +46.2    +38.7    +57.4        195
element 1 FMA stage 4                   +53.3    +51.6    +77.6         64
element 2 FMA stage 1                   +71.2    +47.6    +73.4        188
element 2 FMA stage 2                   +39.8    +36.3    +47.5        276
element 2 FMA stage 3                   +60.7    +39.5    +68.1        194
element 2 FMA stage 4                   +57.7    +24.1    +52.8         63
element 3 FMA stage 1                   +59.3    +50.7    +83.5        188
element 3 FMA stage 2                   +37.7    +29.6    +40.6        278
element 3 FMA stage 3                   +35.3    +29.4    +62.1        196
element 3 FMA stage 4                   +74.9    +20.8    +78.2         64
input port ``lite_rst_n``              +314.6   +330.0   +331.2          1
input port ``m_axis_tready``            +64.3    +23.1    +56.8         16
input port ``rst_n``                   +335.7   +347.9   +344.6          1
input port ``s_axil``                  +260.6   +175.7   +172.6         61
input port ``s_axis``                   +73.9    +21.9    +70.2         15
input port scan                        +163.0   +113.5   +102.5         16
other ``core_reset_delay_q$_DFF_P_``   +627.8   +592.5   +603.0          1
other ``core_rst_q$_DFF_P_``           +694.5   +692.7   +692.4          2
other ``u_addr_gen``                    +63.3    +27.9    +98.4       1061
other ``u_ctrl_regs``                  +159.1   +153.4   +155.0        178
other ``u_element_array``              +287.4   +232.6   +231.0       1106
other ``u_element_array`` element 0    +282.7   +229.0   +239.3         80
other ``u_element_array`` element 1    +273.0   +244.8   +248.4         76
other ``u_element_array`` element 2    +330.9   +294.0   +305.9         89
other ``u_element_array`` element 3    +342.7   +291.4   +296.4         76
other ``u_lite_slave``                +1391.2  +1346.7  +1347.4         98
other ``u_sequencer``                  +108.0    +63.4    +95.0       1355
other ``u_stream_in``                  +229.6   +221.0   +198.2         79
other ``u_stream_out``                  +94.4    +51.5    +84.9        113
other ``u_sync_lite_rst``             +1398.3  +1379.6  +1397.6          3
other ``u_sync_rst``                   +680.9   +681.0   +684.5          3
output port irq                         +60.7    +27.9    +38.1          1
output port ``m_axis``                  +56.8    +18.0    +59.5        130
output port ``s_axil``                 +260.4   +171.8   +173.2         39
output port ``s_axis``                  +88.5    +56.0    +83.4          1
output port scan                       +112.8    +38.6    +72.4         16
twiddle fan-out                        +288.6   +213.3   +214.6        394
====================================  =======  =======  =======  =========

==============================  ======  ======  ======  =========
unit                             place  global   final  endpoints
==============================  ======  ======  ======  =========
SRAM wrappers ``g_coef``        +210.2   +96.1  +144.0        556
SRAM wrappers ``g_group``       +126.8    +6.6   +48.3       1200
SRAM wrappers ``g_twiddle``     +301.9  +241.6  +268.7        150
``core_reset_delay_q$_DFF_P_``  +627.8  +592.5  +603.0          2
``core_rst_q$_DFF_P_``          +694.5  +692.7  +692.4          2
ports                            +56.8   +18.0   +38.1        187
``u_addr_gen``                   +63.3   +27.9   +98.4       1084
``u_bank_xbar``                  +49.5   +15.3   +40.8       1899
``u_ctrl_regs``                 +159.1  +120.9  +107.6        286
``u_element_array``             +287.4  +232.6  +231.0       1127
``u_element_array`` element 0    +35.9   +21.7   +57.3        810
``u_element_array`` element 1    +36.2   +35.7   +50.8        803
``u_element_array`` element 2    +39.8   +24.1   +47.5        815
``u_element_array`` element 3    +35.3   +20.8   +40.6        802
``u_lite_slave``                +260.6  +175.7  +172.6        196
``u_sequencer``                 +108.0   +63.4   +95.0       1356
``u_stream_in``                  +73.9   +21.9   +70.2        350
``u_stream_out``                 +64.3   +23.1   +56.8       1556
``u_sync_lite_rst``             +314.6  +330.0  +331.2          4
``u_sync_rst``                  +335.7  +347.9  +344.6          4
``u_twiddle_unit``              +288.6  +213.3  +214.6        420
==============================  ======  ======  ======  =========

=======================================  ======  ======  ======  =========
query                                     place  global   final  endpoints
=======================================  ======  ======  ======  =========
from ``core_rst_q``                       +56.8   +39.6   +81.3          1
from ``core_rst_q`` to ``m_axis_tlast``   +56.8   +39.6   +87.7          1
from the SRAM outputs                    +125.3  +218.8  +195.1          1
from the crossbar                         +66.1    +6.6   +64.5          1
from the twiddle unit                     +87.6   +42.9   +82.3          1
to irq                                    +60.7   +27.9   +38.1          1
to ``m_axis_tdata``                       +63.5   +21.2   +59.5          1
to ``m_axis_tlast``                       +56.8   +18.0   +70.1          1
to ``m_axis_tvalid``                      +64.5   +32.2   +67.7          1
to ``s_axis_tready``                      +88.5   +56.0   +83.4          1
=======================================  ======  ======  ======  =========

The estimates of the grade's request, r25's sign-off slack less 167 ps, put every class at -30 to -62 ps.
Measured at placement, synthesis at 833 ps had already taken each class to +35 ps or more, and the
global route before repair left the worst at +6.6 ps. So no class needed an RTL change for setup.

Causes, from the worst paths on the global routes before repair:

==========================  ===============================================================  ==================
class                       cause                                                            before, after (ps)
==========================  ===============================================================  ==================
SRAM inputs                 distance: ``load_beat`` to the write data across the macro       +6.6, +48.3
                            columns
crossbar                    logic depth: ``load_data_q`` through the bank address adders     +15.3, +40.8
                            to ``load_beat``
``m_axis`` outputs          the slot multiplexer from ``read_slot_q`` to ``m_axis_tlast``    +18.0, +59.5
                            after the 470 ps budget
FMA stages 3 and 4          logic depth: the wide adders and the leading zero count, and     +20.8, +52.8
                            the normalizing shift, rounding and exponent range
``irq``                     ``irq_q``'s clock leaf comes 40 ps after the mean arrival that   +27.9, +38.1
                            the port budgets count from, ahead of 94 ps of flop and output
                            buffer against 148 ps left after the 650 ps budget
==========================  ===============================================================  ==================

The flow's own repair closed them all. Its fixes cost area and threshold voltage instead:

* Synthesis at 833 ps gave 1,578 cells and 127.7 um2 more than at 1.0 ns, 95 um2 of it in the four
  elements' adders, shifters and multipliers. The own utilization check counts that netlist: 57.04%,
  over its bound of 57%.
* The repairs changed the Vt of 14,398 cells at placement, 15,438 on the trees and 6,582 on the
  global routes. SLVT ended at 34.8% of 44,826 cells, against the specification's 35%.

Sign-off
--------

::

    PASS  frozen       3 of 3 items passed, 476 s
    PASS  slack        36 of 36 items passed, 796 s
    PASS  power        4 of 4 items passed, 1939 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS +41.0 ps (TT +91.9, FF +102.0), hold +22.9 ps at SS and +6.5 ps at FF, power 93.66 mW
against the goal of 105.0 mW, IR drop 0.78% (5.43 mV). The figures were written to ``runs/signoff.csv``
and later taken out again, because this layout is not the grade's.

The own checks gave scan shift through 16 chains, the reset outputs, SLVT 34.8%, the clock tree (``clk``
skew 20.4 ps at SS and 20.2 ps at FF, SRAM lead 45.6 ps or more at FF), 507 of 507 location lines, and
then::

    utilization: netlist 37546 cells, 5657.1 um2 with flops as scan flops, 57.04%
    utilization: FAIL, 57.04% is outside 53 to 57%

The spare report, run on its own afterwards, passed (all 616 cells at the base revision's sites). By
static timing at sign-off's parasitics, the layout met setup at SS down to about 795 ps, bound by the
``irq`` output (``make int16-1200mhz-report-period-margin``: +38.1 ps at 833 ps, +5.1 ps at 800 ps).

Decision
--------

The utilization miss is in the netlist, so the fix is in the RTL that synthesis grows at this clock.
The element's alignment shifter formed 152 bits to keep 74, and its third stage had three adders where
two do; the patch ``eco/int16_1200mhz_fma32.patch`` removes both, and the same synthesis gave 36,679
cells and 23,046.5 um2 (78.7 um2 less). It is run r28, with the SLVT share taken back under the limit.
