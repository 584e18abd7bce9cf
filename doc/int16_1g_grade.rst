1.0 GHz grade note
==================

The 1.0 GHz grade is a faster speed grade of the tile's current function: the
INT16 revision with the SATURATED interrupt in its RTL, placed and routed anew
with ``clk`` at 1.000 ns and ``lite_clk`` at 2.000 ns, inside the INT16
revision's outline, pins, pin order and macro sites. Its RTL is the frozen RTL
with ``eco/int16.patch`` and then ``eco/saturation.patch`` applied, the same
RTL as the INT16 ECO1 revision; the grade has no RTL patch of its own. It was
signed off in run r25 (``runs/r25-int16-1g.rst``), and every figure below is
that run's unless another run is named.

The base, INT16 and INT16 ECO1 revisions are 850 MHz databases (``clk`` at
1.176 ns); this grade is the only 1.0 GHz one.

How it is built
---------------

``make int16-1g-signoff`` applies the two patches to a copy of the RTL and
testbench in ``build/int16_1g/src``, then runs the flow of the INT16 revision
from synthesis in ``build/int16_1g``: floorplan, pins, grid, scan, placement
with the spare plan (Floorplan document, section Spare cells), clock trees,
routing, one ECO round at sign-off's extraction, GDS and sign-off. The
build takes two settings that no other build sees:

* ``CLK_PERIOD_PS=1000``, from which ``constraints/func.sdc`` and
  ``constraints/shift.sdc`` take the ``clk`` period, the ``lite_clk`` period
  (twice it) and the bound on the asynchronous reset ports (half of it). Where
  the variable is unset they give 1176, 2352 and 588 ps, so the 850 MHz
  revisions read the constraints they were signed off with. The sign-off
  configuration sets it in both modes' variables.
* ``GRADE_SETTINGS=flow/grade_1g.tcl``, sourced at the end of the flow's
  settings. It holds no setting yet: the flow's repair targets, as they stand,
  closed the grade.

Every port budget is the specification's, in ns, as for the 850 MHz
revisions: 470 ps on the streams, 1,180 ps on AXI4-Lite, 650 ps on ``irq``,
and 4.0 ns on the scan ports in shift mode. The scan enable stays timed in
shift mode.

Targets
-------

The grade includes the 1.0 GHz limits file, whose SRAM power is 2.353 mW a
macro and whose power goal is 88.0 mW. It has these targets of its own:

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
     - ``make int16-1g-check-locations``
   * - setup at SS, func
     - at least +20 ps (2% of the period)
     - sign-off ``slack``, figure ``setup_slack_func_SS_ns``
   * - hold at SS and FF, both modes
     - at least 0
     - sign-off ``slack``
   * - SLVT share
     - at most 35% of cells
     - ``make int16-1g-check-vt-share``
   * - utilization
     - 53 to 57%, reported against the INT16 revision's 54.75%
     - ``make int16-1g-check-utilization``
   * - own checks
     - scan shift, reset outputs, clock tree and SRAM lead, locations,
       spares, utilization, floorplan
     - ``make int16-1g-own-checks``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - INT16, 850 MHz (r20)
     - 1.0 GHz grade (r25)
   * - setup at SS, TT, FF (func)
     - +127.9, +318.9, +351.0 ps
     - +103.2, +197.7, +217.4 ps
   * - hold at SS, FF
     - +22.4, +7.1 ps
     - +18.2, +4.5 ps
   * - power on the workload, TT (estimate)
     - 65.68 mW (SRAMs at 2.0 mW)
     - 77.73 mW (SRAMs at 2.353 mW), goal 88.0 mW
   * - of it standard cells, SRAM Liberty, SRAM estimate
     - 14.50, 7.18, 44.00 mW
     - 18.00, 7.96, 51.77 mW
   * - static IR drop, worst rail (estimate)
     - 0.59% (VSS)
     - 0.70% (VDD, 4.87 mV)
   * - cells at synthesis, placed
     - 35,262, 41,590
     - 35,990, 43,590
   * - utilization (own check), as placed
     - 54.75%, 60.54%
     - 55.75%, 62.77%
   * - SLVT share
     - 13.0%
     - 13.0%
   * - ``clk`` skew at SS, FF (own check)
     - 18.1, 19.5 ps
     - 22.6, 17.4 ps
   * - SRAM lead at FF, SS
     - 49.4 to 62.9, 80.3 to 93.3 ps
     - 50.8 to 59.5, 85.5 to 95.3 ps
   * - wire length
     - 626,544 um
     - 637,571 um

Synthesis at 1.0 ns gave 728 more cells than at 1.176 ns, 98.9 um2 more with
flops as scan flops: the own check's utilization, which counts the netlist, rose
1.00 point to 55.75%, and none of that is repair. As placed, the grade fills
62.77% against the INT16 revision's 60.54%, 2.23 points more: 1.00 from the
netlist and 1.24 from what layout adds over it, 696.1 um2 against 573.5 um2.
The utilization check splits those 122.6 um2 into resized cells +31.7 (0.32
point), the clock tree +27.3, hold buffers +26.5, port and repair buffers
-4.4, and logic that the repair rebuilt +113.5 less the netlist cells it
removed -72.0. The repair's upsizing and buffering together, with its rebuilt
logic, come to +68.8 um2 (0.69 point) of the rise; the rest is the clock tree
and hold buffers (run r25 against the INT16 layout of r20).

Period margin
-------------

Timed again at r25's sign-off parasitics with other ``clk`` periods and the
port budgets unchanged (``make int16-1g-report-period-margin``), the layout
meets setup at SS down to about 897 ps (1.115 GHz) and keeps the +20 ps target
down to about 919 ps. The ``m_axis_tready`` input path binds, since its 470 ps
budget does not shrink with the period. This is static timing of the same
layout, not a sign-off at those periods.

Integration
-----------

The hand-off (``make int16-1g-views int16-1g-handoff``) has the files of the
other revisions; the timing views are at the grade's periods. A chip that takes
the grade clocks the tile at 1.0 GHz with the same port budgets in ns, so its
neighbours keep their 470 ps and 1,180 ps budgets and the tile keeps less of
each period.
