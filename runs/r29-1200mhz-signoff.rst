r29: the 1.2 GHz grade, SLVT swaps on the flow's extraction, signed off
=======================================================================

The layout of r28 up to its routing, with the ECO round run again from the routed database: the
round's SLVT swaps (``flow/vt_recovery.tcl``) are now judged on the flow's own extraction of the layout
that the round has routed, not on sign-off's parasitics from before it. The grade's RTL, settings and
every earlier stage are those of r28.

=============================================================================  ====  =======
step, in ``build/int16_1200mhz`` on 8 threads                                  exit  time
=============================================================================  ====  =======
``make int16-1200mhz-layout`` from the routed database: extraction, ECO round  0     831 s
``make int16-1200mhz-eco-signoff SIGNOFF_ARGS=--record``                       0     1,286 s
floorplan check on the final DEF, path classes, power split, period margin,    0     -
picture, views and hand-off
=============================================================================  ====  =======

The ECO round made the same repairs as in r28 and then swapped 11,870 of 16,730 SLVT cells for LVT::

    eco: 92 cells added, 24 nets routed again
    eco: 11870 of 16730 SLVT cells swapped for LVT at a margin of 30.0 ps

From placement to sign-off
--------------------------

=================================================  ==========  =========
point                                              setup SS    hold FF
=================================================  ==========  =========
placement (ideal clocks)                           +15.0 ps    n/a
global route, before repair                        +10.2 ps    +3.7 ps
global route, after repair                         +31.3 ps    +4.9 ps
sign-off's extraction, before the ECO round        +27.7 ps    +4.8 ps
ECO round, after the swaps (flow's extraction)     +30.0 ps    +5.4 ps
final layout, flow's extraction                    +27.4 ps    +5.1 ps
sign-off                                           +30.7 ps    +5.2 ps
=================================================  ==========  =========

``make int16-1200mhz-path-classes``: the worst setup slack at SS by class and by unit, at placement, on
the global route of the tree database before the route stage's repair, and on the final layout at
sign-off's SS extraction (+25.2 ps there, against sign-off's +30.7 ps).

====================================  =======  =======  =======  =========
class                                   place   global    final  endpoints
====================================  =======  =======  =======  =========
SRAM inputs                            +108.1    +14.1    +30.4       1884
SRAM outputs                           +142.2      n/a      n/a         21
clock crossing clk to ``lite_clk``     +449.1   +391.2   +350.4         36
clock crossing ``lite_clk`` to clk     +164.2   +105.1   +120.3        109
converter                               +85.7    +36.0    +35.1       1546
converter from input port              +176.8   +123.4    +85.5        128
crossbar                                +50.8    +27.2    +35.3       1994
element 0 FMA stage 1                   +70.8    +10.2    +37.9        188
element 0 FMA stage 2                   +15.0    +29.1    +34.2        278
element 0 FMA stage 3                   +68.6    +40.7    +32.1        193
element 0 FMA stage 4                   +54.3    +22.0    +35.8         63
element 1 FMA stage 1                   +64.4    +57.5    +39.7        188
element 1 FMA stage 2                   +33.4    +28.2    +36.1        278
element 1 FMA stage 3                   +67.1    +41.6    +34.8        194
element 1 FMA stage 4                   +41.0    +51.7    +35.2         64
element 2 FMA stage 1                   +71.6    +60.4    +38.0        187
element 2 FMA stage 2                   +51.3    +40.5    +35.2        277
element 2 FMA stage 3                   +53.4    +38.8    +36.2        194
element 2 FMA stage 4                   +60.1    +38.6    +38.7         64
element 3 FMA stage 1                   +87.6    +59.1    +38.6        188
element 3 FMA stage 2                   +28.8    +34.1    +38.0        278
element 3 FMA stage 3                   +49.2    +29.0    +39.3        194
element 3 FMA stage 4                   +57.8    +33.5    +35.8         64
input port ``lite_rst_n``              +337.5   +349.1   +344.4          1
input port ``m_axis_tready``            +63.6    +41.0    +35.0         16
input port ``rst_n``                   +186.8   +237.5   +234.9          1
input port ``s_axil``                  +285.7   +193.0   +174.6         61
input port ``s_axis``                   +56.6    +35.2    +34.2         15
input port scan                        +219.5   +129.7    +93.1         16
other ``core_reset_delay_q$_DFF_P_``   +672.7   +658.5   +656.5          1
other ``core_rst_q$_DFF_P_``           +680.0   +680.5   +682.9          2
other ``u_addr_gen``                    +65.8    +56.9    +39.8       1057
other ``u_ctrl_regs``                  +207.0   +176.7   +183.6        177
other ``u_element_array``              +329.4   +295.9   +294.5       1114
other ``u_element_array`` element 0    +265.1   +269.2   +272.5         83
other ``u_element_array`` element 1    +287.4   +293.3   +294.9         77
other ``u_element_array`` element 2    +273.1   +283.5   +280.3         89
other ``u_element_array`` element 3    +283.4   +284.1   +280.6         75
other ``u_lite_slave``                +1399.0  +1334.8  +1332.8         98
other ``u_sequencer``                  +203.5   +181.2   +184.5       1352
other ``u_stream_in``                  +370.2   +305.2   +310.6         79
other ``u_stream_out``                  +80.3    +44.0    +37.9        103
other ``u_sync_lite_rst``             +1343.6  +1357.9  +1353.7          3
other ``u_sync_rst``                   +692.5   +678.0   +680.0          3
output port irq                         +49.9    +10.9    +27.7          1
output port ``m_axis``                  +52.7    +10.3    +25.2        130
output port ``s_axil``                 +260.0   +178.3   +177.9         39
output port ``s_axis``                 +110.0    +55.6    +65.9          1
output port scan                       +100.8    +64.0    +36.5         16
twiddle fan-out                        +294.8   +220.1   +227.8        402
====================================  =======  =======  =======  =========

==============================  ======  ======  ======  =========
unit                             place  global   final  endpoints
==============================  ======  ======  ======  =========
SRAM wrappers ``g_coef``        +219.1   +98.1  +102.4        556
SRAM wrappers ``g_group``       +108.1   +14.1   +30.4       1200
SRAM wrappers ``g_twiddle``     +333.8  +191.3  +195.9        150
``core_reset_delay_q$_DFF_P_``  +672.7  +658.5  +656.5          2
``core_rst_q$_DFF_P_``          +680.0  +680.5  +682.9          2
ports                            +49.9   +10.3   +25.2        187
``u_addr_gen``                   +65.8   +56.9   +39.8       1084
``u_bank_xbar``                  +50.8   +27.2   +35.3       1899
``u_ctrl_regs``                 +164.2  +105.1  +120.3        286
``u_element_array``             +329.4  +295.9  +294.5       1127
``u_element_array`` element 0    +15.0   +10.2   +32.1        808
``u_element_array`` element 1    +33.4   +28.2   +34.8        801
``u_element_array`` element 2    +51.3   +38.6   +35.2        813
``u_element_array`` element 3    +28.8   +29.0   +35.8        800
``u_lite_slave``                +285.7  +193.0  +174.6        196
``u_sequencer``                 +203.5  +181.2  +184.5       1356
``u_stream_in``                  +56.6   +35.2   +34.2        350
``u_stream_out``                 +63.6   +36.0   +35.0       1556
``u_sync_lite_rst``             +337.5  +349.1  +344.4          4
``u_sync_rst``                  +186.8  +237.5  +234.9          4
``u_twiddle_unit``              +219.5  +143.2  +133.9        420
==============================  ======  ======  ======  =========

=======================================  ======  ======  ======  =========
query                                     place  global   final  endpoints
=======================================  ======  ======  ======  =========
from ``core_rst_q``                       +85.5   +40.2   +56.0          1
from ``core_rst_q`` to ``m_axis_tlast``   +85.5   +40.2   +71.0          1
from the SRAM outputs                    +108.6  +153.9  +134.3          1
from the crossbar                         +76.4   +14.1   +30.4          1
from the twiddle unit                     +71.2   +57.7   +39.7          1
to irq                                    +49.9   +10.9   +27.7          1
to ``m_axis_tdata``                       +52.7   +10.3   +28.0          1
to ``m_axis_tlast``                       +83.4   +16.5   +26.2          1
to ``m_axis_tvalid``                      +74.0   +32.9   +25.2          1
to ``s_axis_tready``                     +110.0   +55.6   +65.9          1
=======================================  ======  ======  ======  =========

Causes and fixes
----------------

==========================  ==================================================  =============================  ===============================
class                       cause, from the worst paths before repair           fix                            r27 estimate, first placement,
                                                                                                               global, final (ps)
==========================  ==================================================  =============================  ===============================
``m_axis_tready`` input     after the 470 ps budget, a fan-out of 16 and the    synthesis at 833 ps, repair    -62, +64.3, +23.1 (r27), +35.0
                            slot count into ``unload_valid_q``
SRAM inputs                 distance: ``load_beat`` to the write data across    repair (rebuffering)           -59, +126.8, +6.6 (r27), +30.4
                            the macro columns
FMA stage 2                 logic depth: the significand product's adder rows   synthesis at 833 ps, repair    -52, +36.2, +29.6 (r27), +34.2
crossbar                    logic depth: ``load_data_q`` through the bank       repair                         -45, +49.5, +15.3 (r27), +35.3
                            address adders to ``load_beat``
converter                   logic depth: the shift's adders, clamp and slot     repair                         -39, +73.7, +41.9 (r27), +35.1
                            multiplexer into ``slot_q``
``m_axis`` outputs          the slot multiplexer from ``read_slot_q`` after     repair                         -31, +56.8, +18.0 (r27), +25.2
                            the 470 ps budget
``lite_clk`` to ``clk``     the register file's read data into ``rdata_q``      none needed                    -30, +211.4, +120.9 (r27), +120.3
``irq`` output              ``irq_q``'s clock leaf 40 ps after the mean         none needed                    n/a, +60.7, +27.9 (r27), +27.7
                            arrival that the port budget counts from
==========================  ==================================================  =============================  ===============================

The first column is the request's estimate from r25 (r25's sign-off slack less 167 ps). Synthesis at
833 ps and the placement's own repair took every class to +35 ps or more before the clock trees, so no
class needed an RTL change for setup and none was made for it. The element patch of r28 was made for
area; the FMA stages kept +10.2 ps or more on the global routes and +32.1 ps or more at sign-off's
extraction. The RTL candidates of the request,
a register slice on the stream-out handshake and a rebalance of the FMA stages, were not needed and were
not made, so nothing changes at the ports and the read-to-write loop stays at 19 cycles.

The cost of the repairs was area and threshold voltage, fixed by the element patch (r28) and the SLVT
swaps (this run). The useful skew, the element array's placement and the SRAM clock lead were not
changed: no class needed them.

Sign-off
--------

::

    PASS  frozen       3 of 3 items passed, 494 s
    PASS  slack        36 of 36 items passed, 445 s
    PASS  mutants      2 of 2 items passed, 1100 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS +30.7 ps (TT +80.7, FF +93.0), hold +22.7 ps at SS and +5.2 ps at FF, shift mode setup at SS
+235.1 ps. Sign-off's worst setup path at SS runs from ``u_bank_xbar.load_beat[55]`` to the write data
of a sample bank. The record check was not applicable, as the configuration had no row in
``runs/signoff.csv``; the run wrote its 16 figures there. The frozen check found the ports, pin order
and outline equal to the INT16 layout of release 1.2, and the 13 goals passed: 80,336 element-cycles,
die area 29,666 um2, 93.53 mW, and the INT16 outline and macro area. Bench, gate-level runs, coverage
(lines 100%, branches 99.9%) and mutants (28 of 30, control 19 of 20) passed, with the survivors of r28.

The own checks passed: scan shift through 16 chains, the reset outputs, SLVT 11.0% of 44,016 cells, the
clock tree (``clk`` skew 18.4 ps at SS and 19.1 ps at FF, ``lite_clk`` 2.3 and 2.1 ps, SRAM lead 46.0 to
62.3 ps at FF and 81.2 to 99.1 ps at SS), 507 of 507 location lines, utilization 56.24%, and the spares:
all 616 at the base revision's sites, none used. The floorplan check on the final DEF passed at the
grade's target of 56%.

Figures
-------

=====================================  ===============================  ===============================
figure                                 1.0 GHz grade (r25)              1.2 GHz grade (r29)
=====================================  ===============================  ===============================
setup at SS, TT, FF (func)             +103.2, +197.7, +217.4 ps        +30.7, +80.7, +93.0 ps
hold at SS, FF                         +18.2, +4.5 ps                   +22.7, +5.2 ps
power (workload, TT)                   77.73 mW (goal 88.0)             93.53 mW (goal 105.0)
cells, SRAM Liberty, SRAM estimate     18.00, 7.96, 51.77 mW            22.45, 8.95, 62.13 mW
IR drop, worst rail                    0.70% (VDD, 4.87 mV)             0.89% (VSS, 6.26 mV)
cells at synthesis, placed             35,990, 43,590                   36,679, 44,016
utilization (own check), as placed     55.75%, 62.77%                   56.24%, 63.50%
SLVT share                             13.0%                            11.0%
wire length                            637,571 um                       628,733 um
=====================================  ===============================  ===============================

By unit (``make int16-1200mhz-power-split``), the elements take 12.55 mW, the clock tree 4.26 mW, the
crossbar 3.04 mW and the SRAMs' Liberty power 8.95 mW of the 31.40 mW of instance power.

Utilization
-----------

The own check counts the synthesized netlist with flops as scan flops: 5,578.1 um2, 56.24% of the core
less macros, against 54.75% (INT16, r20) and 55.75% (1.0 GHz, r25). Synthesis at 833 ps gave 1.29 points
more than at 1.0 ns (r27), and the element patch took 0.79 back (r28), so the grade's netlist is 0.49 points
over the 1.0 GHz grade's and 1.49 over the INT16 revision's, all of it from synthesis. As placed, layout
added 719.6 um2 over the netlist (63.50%), against 696.1 um2 in r25 and 573.5 um2 in r20: resized cells
+88.2, clock tree +93.4, hold buffers +93.0, port buffers +37.5, repair buffers +365.2, rebuilt logic
+200.5, netlist cells removed -159.2, other +0.9. The SLVT swaps keep every footprint, so they add no area.

Period margin
-------------

``make int16-1200mhz-report-period-margin MARGIN_PERIOD_PS=P`` at r29's sign-off parasitics, the port
budgets unchanged in ns. It reads 5.5 ps less than sign-off at 833 ps.

==========  ==============  ==============================================
period      setup at SS     worst path at SS
==========  ==============  ==============================================
833 ps      +25.2 ps        ``read_slot_q`` to ``m_axis_tvalid``
810 ps      +2.2 ps         the same
800 ps      -7.8 ps         the same
790 ps      -17.8 ps        ``read_slot_q[3]`` to ``m_axis_tvalid``
==========  ==============  ==============================================

By this static timing, the layout meets setup at SS down to about 808 ps (1.24 GHz) and keeps +20 ps
down to about 828 ps, or about 5 ps less for each if sign-off's reading holds. The ``m_axis`` outputs
bind, whose 470 ps budget does not shrink with the period.

Open
----

- Hold at FF is +5.2 ps.
- The grade's floorplan check holds the netlist to 56%, not the INT16 revision's 55%.
- The flow's extraction and sign-off's parted by 19 ps on a crossbar write path in r28. The swaps are
  judged on the flow's, which read lower there; no check compares the two extractions path by path.
