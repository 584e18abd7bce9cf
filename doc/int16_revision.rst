INT16 revision note
===================

The INT16 revision adds packed INT16 I/Q on both streams, as given in the
Interface document, section INT16 frames. It is the patch ``eco/int16.patch``
on the RTL and testbench of the base revision, laid out by ``make
int16-signoff`` from the base revision's floorplan scripts and settings, with
one ECO round before sign-off. It was last signed off in run r20
(``runs/r20-int16-1.2.rst``), for release 1.2, and the base figures below come
from run r19 on the same RTL.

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

   * - figure (r19 base, r20 INT16)
     - base
     - INT16
     - change
   * - cells at synthesis (sign-off)
     - 33,972
     - 35,262
     - +3.8%
   * - flops
     - 5,463
     - 5,740
     - +277
   * - utilization, scan-inserted cells over the core less macros
     - 51.98%
     - 54.75%
     - +2.77 points
   * - cells in the final layout
     - 40,006
     - 41,590
     - +4.0%
   * - SLVT share
     - 7.2%
     - 13.0%
     - limit 35%
   * - wire length
     - 603,710 um
     - 626,544 um
     - +3.8%
   * - setup at SS, func
     - +124.1 ps
     - +127.9 ps
     - +3.8 ps
   * - hold at FF
     - +7.1 ps
     - +7.1 ps
     -
   * - clk skew at SS (own check)
     - 20.7 ps
     - 18.1 ps
     - limit 60 ps
   * - port register skew at SS, clk
     - 12.3 ps
     - 11.3 ps
     - limit 58.8 ps
   * - power on the workload, TT (estimate)
     - 65.6 mW
     - 65.7 mW
     - +0.1 mW, goal 75 mW
   * - static IR drop, worst rail (estimate)
     - 0.83%
     - 0.59%
     - limit 3%

At the synthesis of r08, the added logic was in ``stream_out`` (943 to 1,973 cells, the
output converters and the half-beat register), the crossbar (5,958 to 6,694,
where synthesis merged part of the converters' logic with the bank write and
read multiplexers), the sequencer (984 to 1,310, the wider queue entries and the
per-group fields) and ``stream_in`` (254 to 427). The element array's RTL is
unchanged, and an element's multiplier and normalization hold the worst setup
paths of both revisions.

Because the core is the same, the extra cells crowd the first global route a
little more. It cleared without overflow in both, and detailed routing ended
with no violation. Setup at SS differs from the base revision's by a few
picoseconds, within the spread between two placements of the same element
array.

The revision needs one ECO round before sign-off. Its first sign-off (r08)
failed only on slew, 27 pins at SS on a crossbar register's scan enable and on
two sample-bank wrappers, because the route stage then repaired slew with
``scan_en`` held by case analysis. The route stage now repairs the scan enable
tree and the shift mode as well. In r20 the route stage left 17 pins over the
slew limit in its own timing, on nets that its setup repair buffered across the
sample banks. At sign-off's parasitics the round found 24 slew faults and added
38 buffers for them and 312 hold buffers towards the hold margin, in 65 rerouted
nets. The base revision now takes the same round before sign-off.

Tests
-----

The revision's testbench adds the ``int16`` run (alternating FP32 and INT16
descriptors in every pairing under back-pressure, a full-scale tone with 4 LSB
of noise through the FFT, and the conversions at their edges) and the
revision's invalid descriptors, and keeps every base run. The reset runs
alternate FP32 and INT16 transforms from trial to trial.
