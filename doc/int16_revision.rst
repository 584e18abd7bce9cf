INT16 revision note
===================

The INT16 revision adds packed INT16 I/Q on both streams, as given in the
Interface document, section INT16 frames. It is the patch ``eco/int16.patch``
on the RTL and testbench of the base revision, laid out by ``make
int16-signoff`` from the base revision's floorplan scripts and settings, with
one ECO round before sign-off. It was last signed off in run r14
(``runs/r14-int16-closure.rst``, commit ``6c45f2c``), after the core reset
change of review finding R14, and the base figures below come from run r13 on
the same RTL.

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

   * - figure (r13 base, r14 INT16)
     - base
     - INT16
     - change
   * - cells at synthesis (sign-off)
     - 32,231
     - 34,531
     - +7.1%
   * - flops
     - 5,459
     - 5,736
     - +277
   * - utilization, scan-inserted cells over the core less macros
     - 50.96%
     - 54.32%
     - +3.36 points
   * - cells in the final layout
     - 39,863
     - 41,570
     - +4.3%
   * - SLVT share
     - 5.9%
     - 4.8%
     - limit 35%
   * - wire length
     - 588,711 um
     - 593,367 um
     - +0.8%
   * - first global route, track usage
     - 27.59%
     - 27.96%
     - no overflow in either
   * - setup at SS, func
     - +64.0 ps
     - +47.2 ps
     - -16.8 ps
   * - hold at FF
     - +4.7 ps
     - +7.2 ps
     -
   * - clk skew at SS (own check)
     - 35.8 ps
     - 34.4 ps
     - limit 60 ps
   * - port register skew at SS, clk
     - 18.5 ps
     - 20.7 ps
     - limit 58.8 ps
   * - power on the workload, TT (estimate)
     - 115.0 mW
     - 114.7 mW
     - -0.3 mW
   * - static IR drop, worst rail (estimate)
     - 0.98%
     - 1.08%
     - limit 3%

At the synthesis of r08, the added logic was in ``stream_out`` (943 to 1,973 cells, the
output converters and the half-beat register), the crossbar (5,958 to 6,694,
where synthesis merged part of the converters' logic with the bank write and
read multiplexers), the sequencer (984 to 1,310, the wider queue entries and the
per-group fields) and ``stream_in`` (254 to 427). The element array's RTL is
unchanged, and its stage 2 to stage 3 paths stay the worst paths at sign-off
in both revisions.

Because the core is the same, the extra cells crowd the first global route a
little more. It cleared without overflow in both, and detailed routing ended
with no violation. Setup at SS is 16.8 ps lower than the base revision's, most
of it in the spread between two placements: the INT16 revision kept r10's
+48.0 ps within 0.8 ps, while the base revision gained 8.6 ps over r07.

The revision needs one ECO round before sign-off. Its first sign-off (r08)
failed only on slew, 27 pins at SS on a crossbar register's scan enable and on
two sample-bank wrappers, because the route stage then repaired slew with
``scan_en`` held by case analysis. The route stage now repairs the scan enable
tree and the shift mode as well, and the layout of r14 had no slew fault before
its ECO round. The round at sign-off's parasitics added 3 buffers for one slew
fault within its margin and 364 hold buffers towards the hold margin, in 85
rerouted nets.

Tests
-----

The revision's testbench adds the ``int16`` run (alternating FP32 and INT16
descriptors in every pairing under back-pressure, a full-scale tone with 4 LSB
of noise through the FFT, and the conversions at their edges) and the
revision's invalid descriptors, and keeps every base run. The reset runs
alternate FP32 and INT16 transforms from trial to trial.
