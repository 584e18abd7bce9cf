r04: first routing, spacing faults at stacked macro pins
=========================================================

The r03 placement went through the clock tree, global and detailed routing and finish with the
macros stacked edge to edge in their columns. Detailed routing left 15 markers after four rounds, and
extraction refused the layout because of one short. The first marker of the router's report::

    violation type: Metal Spacing
        srcs: net:_3410_ inst:g_group\[0\].g_bank\[0\].u_sample_bank.u_macro
        bbox = (8.1600, 59.9040) - (8.2330, 59.9520) on Layer M4

Every marker sits at y = 59.904 or 101.904 um, the boundaries between stacked slots, on an upper
macro's lowest pin (``rd_out[0]``). That pin lies 0.048 um above the macro's edge, against the M4
obstruction of the macro below, so the router cannot reach it without crossing the spacing rule.
Sign-off on the same layout failed routing and LVS (a short from VSS to the ``rd_out[0]`` net of
``g_coef[0]``) and passed slack, clocks, electrical, placement, grid and macros.

The fix is a gap of 42 M4 tracks (2.016 um) between stacked slots (``slot_gap_tracks`` in
``flow/settings.tcl``). A gap of 21 tracks also routed clean but left five single-track overflows in
the slits, on which the route stage stops. The south band shrinks from about 16 um to about 12 um.

=========================  ===========  ============
figure                     r04          r05 (gap)
=========================  ===========  ============
router violations          15           0
global-route overflow      0            0
sign-off routing, LVS      fail         pass
setup at SS (sign-off)     +43.8 ps     +55.4 ps
hold at FF (sign-off)      +7.3 ps      +5.0 ps
=========================  ===========  ============
