INT16 revision note
===================

The INT16 revision adds packed INT16 I/Q on both streams, as given in the
Interface document, section INT16 frames. It is the patch ``eco/int16.patch``
on the frozen RTL and testbench, laid out by ``make int16-signoff`` from the base
revision's floorplan scripts and settings, with one ECO round before sign-off.
It was signed off in run r10 (``runs/r10-int16-signoff.rst``), and the base
figures below come from runs r06 and r07.

Targets
-------

The revision includes the base revision's limits file, so every target of the
specification holds for it unchanged. It has these targets of its own:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - target
     - bound
     - checked by
   * - die
     - 203.094 x 146.07 um, to 1 nm
     - sign-off goals ``die_width_um`` and ``die_height_um``
   * - core
     - 198.774 x 141.75 um, to 1 nm
     - sign-off goals ``core_width_um`` and ``core_height_um``
   * - macro area
     - 18,258.24 um2, the 22 macros
     - sign-off goal ``macro_area_um2``
   * - pins, pin order, outline
     - equal to the base revision's final DEF
     - sign-off's frozen check
   * - pin shapes and macro placement
     - equal to the 507 lines of ``flow/locations.txt``
     - ``make int16-check-locations``
   * - utilization
     - 53 to 57%
     - ``make int16-check-utilization``

Each own check, its bound and the inputs on which it was seen to fail are
described in `Own checks <own_checks.rst>`_.

What did not move
-----------------

The outline, the 406 pins with their order and shapes, the 22 macros, the power
grid, the clock structure, the scan chains' plan and the constraints are those
of the base revision. Sign-off's frozen check found no change to the ports, the
pin order or the outline against the base layout, and ``scripts/check_locations.py``
found all 507 lines of the base record ``flow/locations.txt`` (pins and macro
origins and orientations) equal in the revision's layout.

What moved
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - INT16
     - change
   * - cells at synthesis (flow report)
     - 32,286
     - 34,606
     - +7.2%
   * - flops
     - 5,457
     - 5,734
     - +277
   * - utilization, scan-inserted cells over the core less macros
     - 51.0%
     - 54.35%
     - +3.35 points
   * - cells in the final layout
     - 39,473
     - 42,625
     - +8.0%
   * - SLVT share
     - 3.0%
     - 6.0%
     - limit 35%
   * - wire length
     - 581,192 um
     - 621,710 um
     - +7.0%
   * - first global route, gcell edges short of tracks
     - 14,254
     - 18,190
     - cleared in the same 7 rounds
   * - setup at SS, func
     - +55.4 ps
     - +48.0 ps
     - -7.4 ps
   * - hold at FF
     - +5.0 ps
     - +6.9 ps
     -
   * - clk skew at SS (own check)
     - 31.1 ps
     - 50.0 ps
     - limit 60 ps
   * - port register skew at SS, clk
     - 17.5 ps
     - 38.0 ps
     - limit 58.8 ps
   * - power on the workload, TT (estimate)
     - 114.6 mW
     - 115.1 mW
     - +0.5 mW
   * - static IR drop, worst rail
     - 0.71%
     - 0.88%
     - limit 3%

The added logic is in ``stream_out`` (943 to 1,973 cells at synthesis, the
output converters and the half-beat register), the crossbar (5,958 to 6,694,
where synthesis merged part of the converters' logic with the bank write and
read multiplexers), the sequencer (984 to 1,310, the wider queue entries and the
per-group fields) and ``stream_in`` (254 to 427). The element array's RTL is
unchanged. Placement met +75.4 ps at SS against +56.4 ps for the base, and the
elements' multiply paths stay the worst paths, at placement and at sign-off.

Because the core is the same, the extra cells raised the congestion of the
first global route by 28% in gcell edges. It still cleared without overflow, and
detailed routing ended with no violation. The clock tree's skew rose with the
denser placement, within its limits.

The revision needed one ECO round. Its first sign-off (r08) failed only on
slew: 27 pins at SS on a crossbar register's scan enable and the enable logic
of two sample-bank wrappers. The route stage and the first ECO round repaired
slew with ``scan_en`` held constant by the constraints, which skips its tree.
The ECO stage now frees ``scan_en`` for its slew repair, and at r10 it resized
26 cells and added 18 buffers for slew and 180 hold buffers towards the hold
margin, in 36 rerouted nets.

Tests
-----

The revision's testbench adds the ``int16`` run (alternating FP32 and INT16
descriptors in every pairing under back-pressure, a full-scale tone with 4 LSB
of noise through the FFT, and the conversions at their edges) and the
revision's invalid descriptors, and keeps every base run. The reset runs
alternate FP32 and INT16 transforms from trial to trial.
