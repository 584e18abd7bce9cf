# settings of the 1.2 GHz speed grade of the INT16 revision, taken only in its build (GRADE_SETTINGS);
# the clock periods come from CLK_PERIOD_PS in the constraints

# setup slack (ps) that the repair on the global routes works towards. The grade's sign-off target is
# +20 ps at SS. In the 1.0 GHz grade the flow's extraction after detailed routing read +100.0 ps and
# sign-off +103.2 ps (r25), so the flow reads no more optimistic than sign-off, and the target plus 10 ps
# for the ECO round's slew fixes and the spread of that gap will do; the 100 ps of the 850 MHz releases
# is 12% of this period, and buys upsizing, area and power.
set route_setup_margin 30
# detailed routing starts only at setup WNS within about 5% of the period (ps) on the global routes
set route_setup_limit -41

# The repairs at 833 ps took the SLVT share to 38% of cells, over the specification's 35%, most of it
# on paths that met. The ECO round swaps SLVT cells back to LVT where setup on the flow's extraction
# keeps this margin (ps), the repair target (flow/vt_recovery.tcl).
set vt_recovery_margin 30
