r22 and r23: INT16 ECO1 made in metal on the INT16 layout of release 1.2
========================================================================

The INT16 ECO1 revision adds the SATURATED interrupt (Interface document, section Saturation flag) to
the INT16 revision without new base layers. ``make eco1-layout`` applies ``eco/eco1_patch.tcl`` to the
INT16 revision's final database of r20, after its ECO round: 90 spare gates and 9 spare flip-flops are
connected anew, 3 pins of existing registers move to the patch, the 9 new flops join clk chains, and the
243 nets whose pins changed, 144 of which had wires, are routed again (3 minutes on 8 threads). ``make eco1-signoff
SIGNOFF_ARGS=--record`` then signed the layout off against the resynthesized netlist of the changed
RTL, in the build folder of r19 and r20.

The patch
---------

No tool computes a functional patch, so ``scripts/eco1_patch.py`` writes it from the INT16 layout. It
simulates the layout's netlist on 32,768 biased random states and finds, for each of the four
converters, nets that carry the terms the flag needs: the shift bits, value[22:8] zero, the
clamp-or-overflow term, the neither-NaN-nor-vanish term and the shifter's round bit, which with
value[22:8] zero is set exactly when shift[3:0] is all ones. The flag then needs 16 gates a converter
instead of the 47 that review row R16 estimated (17 for the one whose value[6] the layout holds only
inverted). The same simulation checks that the patch computes the
RTL's next state of every new register and rewired pin before the patch is written.

The converters' taps sit in the south band around x = 115 to 141 um, where clusters 05 to 07 are the
only ones within 15 um. Three mappings were timed at placement estimates before one was routed:

=================================================================  ==============================
mapping                                                            setup at SS, placement estimate
=================================================================  ==============================
each gate on the nearest free spare, the RTL's terms as written    -516.2 ps
the clamp term entering last, gates placed by their neighbours     -245.7 ps
a timing model of the patch with the taps' measured load slopes    -5.9 to +39.3 ps by seed
=================================================================  ==============================

The first two placed the first gates of the shift adder's outputs 40 to 60 um away, and the added wire
slowed the adder's full adders by up to 270 ps on the converter's own paths. The third measures, for
each tap, its arrival, its slack and how much later its driver switches per added fF
(``scripts/eco1_tap_timing.tcl``), keeps each tap's added load inside that slack, and pins the gates
that take the clamp, and three copies of ``beat_saturated``, to clusters 06 to 08 beside the slot
registers. The patch is the best of the seeds tried, and ``make eco1-patch`` rebuilds it from the
INT16 layout byte for byte (seed 113).

r22: tie-high cells counted as added
------------------------------------

The first sign-off run, on a patch that tied spare inputs high through the ``TIEHIx1`` of 16 clusters,
passed 28 checks and failed one goal::

    PASS  frozen       4 of 4 items passed, 473 s
    PASS  slack        36 of 36 items passed, 374 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail cells_added: 16 (at most 0)
    SIGNOFF FAIL rsp_tile_int16_eco1 (not signed off): 28 passed; failed: goals

A spare ``TIEHIx1`` drives nothing in the INT16 layout, so it has no pin in the start netlist, and
sign-off counted each one that the patch connected as an added cell. The frozen check, which compares
cells and places, passed. The patch now ties nothing high: a NOR2 is taken by an AOI22 with its inputs
joined in pairs and an OR2 by an AO22 so joined. The run also wrote the revision's first rows into
``runs/signoff.csv``, which r23 replaced.

r23: SIGNOFF PASS
-----------------

::

    PASS  equiv        6 of 6 items passed, 278 s
    PASS  electrical   13 of 13 items passed, 295 s
    PASS  slack        36 of 36 items passed, 301 s
    PASS  frozen       4 of 4 items passed, 370 s
    PASS  gatesim      24 of 24 items passed, 577 s
    PASS  power        4 of 4 items passed, 822 s
    PASS  drc          3 of 3 items passed, 829 s
    PASS  rtl          7 of 7 items passed, 916 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsp_tile_int16_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 16 minutes. Equivalence proved the layout's netlist equal to the resynthesized netlist
register by register, the nine spare flops included, and the bench passed on both netlists from three
random starts and from all ones. The frozen check found the cells, fill included, at their places, the
pins, the pin order and the outline of r20. The goals counted 0 cells added, removed, resized and moved
and 1,467 nets routed again.

The own checks passed: scan shift through the 16 chains, the four-state reset outputs, SLVT at 13.0% of
41,590 cells, the clock tree (``clk`` skew 18.3 ps at SS and 19.6 ps at FF), 507 of 507 location
lines, utilization at 54.80% of the resynthesized netlist, and all 616 spare and tie cells at the base
revision's sites. The floorplan check on the final DEF found the clk chains at 375 to 377 flops.

The ECO stage's first routing left one net, which the router had moved aside, at 339.6 ps against the
slew limit of 320 ps on the flow's extraction (17 ps worse than before the change). The stage routes
such nets once more; after it no pin was over the limit.

Before and after
----------------

=====================================  ===========================  ===========================
figure                                 r20 (INT16, release 1.2)     r23 (INT16 ECO1)
=====================================  ===========================  ===========================
setup at SS, TT, FF (func)             +127.9, +318.9, +351.0 ps    +67.5, +313.2, +346.5 ps
hold at SS, FF                         +22.4, +7.1 ps               +22.4, +7.1 ps
setup at SS (shift)                    +518.0 ps                    +518.0 ps
power (workload, TT)                   65.68 mW                     65.71 mW
IR drop, worst rail                    0.59% (VSS, 4.1 mV)          0.59% (VSS, 4.1 mV)
cells at synthesis, placed             35,262, 41,590               35,210, 41,590
wire length                            626,544 um                   632,629 um
=====================================  ===========================  ===========================

The worst setup path now ends at a slot flag's flop: the clamp term of a converter through the two
AOI22 and the NAND2 of clusters 06 and 07 and a copy of ``beat_saturated``. The change note (``doc/eco1_change_note.rst``,
``make eco1-change-note``) lists every spare with its distance from its logic, the nets routed again
by layer, and the new flops with their clock leaves and scan chains.

Not checked
-----------

The spare report still counts the 99 spare cells that the patch uses as spare capacity. The patch's
own check simulates random states and does not prove the patch; sign-off's equivalence proof does.
