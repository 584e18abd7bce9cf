1.2 GHz grade note
==================

The 1.2 GHz grade is the top speed grade of the tile's current function: the
INT16 revision with the SATURATED interrupt in its RTL, placed and routed anew
with ``clk`` at 0.833 ns and ``lite_clk`` at 1.666 ns, inside the INT16
revision's outline, pins, pin order and macro sites. Its RTL is the frozen RTL
with ``eco/int16.patch``, ``eco/saturation.patch`` and then the grade's own
``eco/int16_1200mhz_fma32.patch`` applied. It was signed off in run r29
(``runs/r29-1200mhz-signoff.rst``), and every figure below is that run's unless
another run is named.

The base, INT16 and INT16 ECO1 revisions are 850 MHz databases, and the
1.0 GHz grade (``doc/int16_1g_grade.rst``) is the other speed grade.

The element patch
-----------------

The patch changes only ``fma32``, without changing its latency, its registers
or its result, so the read-to-write loop stays at 19 cycles:

* only the addend's top 74 bits are aligned, and the sticky bit is taken from
  the significand under a mask, where a 152-bit field was shifted;
* one adder forms the sum or the difference and a second the reverse
  difference, with the addend registered inverted for a subtraction, where
  stage 3 had three adders;
* stage 4 forms both exponents and their range checks beside the normalizing
  shift and chooses by the rounding carry.

Synthesis at 833 ps made 1,578 cells and 127.7 um2 more than at 1.0 ns, most
of it in the elements, and the patch takes 78.7 um2 of that back (r27 against
r28). Its checks are the element vectors, the comparison bench against the
frozen element (``make int16-1200mhz-fma32``) and sign-off's bench, coverage
and mutants on the grade's RTL, and the design review's row R22.

How it is built
---------------

``make int16-1200mhz-signoff`` applies the three patches to a copy of the RTL
and testbench in ``build/int16_1200mhz/src``, then runs the flow of the INT16
revision from synthesis in ``build/int16_1200mhz``: floorplan, pins, grid,
scan, placement with the spare plan, clock trees, routing, one ECO round at
sign-off's extraction, GDS and sign-off. The build takes settings that no
other build sees:

* ``CLK_PERIOD_PS=833``, from which the constraints take the ``clk`` period,
  the ``lite_clk`` period (twice it) and the bound on the asynchronous reset
  ports (half of it). The sign-off configuration sets it in both modes.
* ``GRADE_SETTINGS=flow/grade_1200mhz.tcl``, sourced at the end of the flow's
  settings. The route stage's repair works towards 30 ps, where the 850 MHz
  releases use 100 ps, because the flow's extraction read sign-off's slack
  within a few ps in the 1.0 GHz grade (+100.0 against +103.2 ps in r25) and
  the grade's target is +20 ps. Detailed routing starts at -41 ps or better
  on the global routes, 5% of the period.
* ``GRADE_SCRIPTS=flow/vt_recovery.tcl``, which the ECO round runs after its
  routing because the grade sets ``vt_recovery_margin``. The repairs at
  833 ps left 38.1% of the cells in SLVT (r28), over the specification's
  35%, most of them on paths that met. The script swaps them for their LVT
  twins, which have the same footprint and pins, wherever setup keeps 30 ps
  on the flow's extraction, so no wire changes.
* ``UTILIZATION=0.56``, the floorplan check's target for the netlist. The
  core is the INT16 revision's, and the netlist at 833 ps fills 56.24% of
  it, against 54.75% for the INT16 revision and 55.75% for the 1.0 GHz grade.

Every port budget is the specification's, in ns: 470 ps on the streams,
1,180 ps on AXI4-Lite, 650 ps on ``irq``, and 4.0 ns on the scan ports in
shift mode. So the tile keeps 363 ps of a stream cycle, 486 ps of an
AXI4-Lite cycle and 183 ps for ``irq``.

Targets
-------

The grade includes the 1.2 GHz limits file, whose SRAM power is 2.824 mW a
macro and whose power goal is 105.0 mW, and has these targets of its own:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - target
     - bound
     - checked by
   * - die, core, macro area
     - the INT16 revision's, to 1 nm and 0.01 um2
     - sign-off goals
   * - pins, pin order, outline
     - equal to the INT16 revision's release 1.2 layout
     - sign-off's frozen check
   * - pin shapes and macro placement
     - equal to the 507 lines of ``flow/locations.txt``
     - ``make int16-1200mhz-check-locations``
   * - setup at SS, func
     - at least +20 ps
     - sign-off ``slack``, figure ``setup_slack_func_SS_ns``
   * - hold at SS and FF, both modes
     - at least 0
     - sign-off ``slack``
   * - SLVT share
     - at most 35% of cells
     - ``make int16-1200mhz-check-vt-share``
   * - utilization
     - 53 to 57%, and within 1 point of 56% in the floorplan check
     - ``make int16-1200mhz-check-utilization``, the floorplan check
   * - own checks
     - scan shift, reset outputs, clock tree and SRAM lead, locations,
       spares, utilization, floorplan
     - ``make int16-1200mhz-own-checks``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - INT16, 850 MHz (r20)
     - 1.0 GHz grade (r25)
     - 1.2 GHz grade (r29)
   * - setup at SS, TT, FF (func)
     - +127.9, +318.9, +351.0 ps
     - +103.2, +197.7, +217.4 ps
     - +30.7, +80.7, +93.0 ps
   * - hold at SS, FF
     - +22.4, +7.1 ps
     - +18.2, +4.5 ps
     - +22.7, +5.2 ps
   * - power on the workload, TT (estimate)
     - 65.68 mW (SRAMs at 2.0 mW)
     - 77.73 mW (SRAMs at 2.353 mW)
     - 93.53 mW (SRAMs at 2.824 mW), goal 105.0 mW
   * - of it standard cells, SRAM Liberty, SRAM estimate
     - 14.50, 7.18, 44.00 mW
     - 18.00, 7.96, 51.77 mW
     - 22.45, 8.95, 62.13 mW
   * - static IR drop, worst rail (estimate)
     - 0.59% (VSS)
     - 0.70% (VDD, 4.87 mV)
     - 0.89% (VSS, 6.26 mV)
   * - cells at synthesis, placed
     - 35,262, 41,590
     - 35,990, 43,590
     - 36,679, 44,016
   * - utilization (own check), as placed
     - 54.75%, 60.54%
     - 55.75%, 62.77%
     - 56.24%, 63.50%
   * - SLVT share
     - 13.0%
     - 13.0%
     - 11.0%
   * - ``clk`` skew at SS, FF (own check)
     - 18.1, 19.5 ps
     - 22.6, 17.4 ps
     - 18.4, 19.1 ps
   * - SRAM lead at FF, SS
     - 49.4 to 62.9, 80.3 to 93.3 ps
     - 50.8 to 59.5, 85.5 to 95.3 ps
     - 46.0 to 62.3, 81.2 to 99.1 ps
   * - wire length
     - 626,544 um
     - 637,571 um
     - 628,733 um

The grade's netlist fills 56.24% of the free core, 1.49 points over the
INT16 revision and 0.49 over the 1.0 GHz grade, all of it from synthesis at
the faster clock: 1.29 points more than at 1.0 ns before the element patch
(r27), and 0.79 back with it (r28). As placed, the grade fills 63.50%; layout
added 719.6 um2 over the netlist, against 696.1 um2 at 1.0 GHz, mostly repair
buffers (+365.2 um2) and rebuilt logic (+200.5 um2). The SLVT swaps keep every
footprint and add no area.

Sign-off's worst setup path runs from the crossbar's ``load_beat`` across the
macro columns to a sample bank's write data (+30.7 ps). The path class report
at sign-off's parasitics puts the ``m_axis`` outputs (+25.2 ps) and ``irq``
(+27.7 ps) lowest; it reads 5.5 ps less than sign-off. Each class of path,
with its cause and its figures from the first placement to sign-off, is in
r29's record.

Period margin
-------------

Timed again at r29's sign-off parasitics with other ``clk`` periods and the
port budgets unchanged (``make int16-1200mhz-report-period-margin``), the
layout meets setup at SS down to about 808 ps (1.24 GHz) and keeps +20 ps
down to about 828 ps. The ``m_axis`` outputs bind, since their 470 ps budget
does not shrink with the period. This static timing reads 5.5 ps less than
sign-off at 833 ps, and is not a sign-off at those periods.

Integration
-----------

The hand-off (``make int16-1200mhz-views int16-1200mhz-handoff``) has the
files of the other revisions, with the timing views at the grade's periods.
A chip that takes the grade clocks the tile at 1.2 GHz with the same port
budgets in ns, so its neighbours keep their 470 ps and 1,180 ps budgets and
the tile keeps less of each period. Nothing changes at the ports: the element
patch leaves every cycle of the tile as it was.
