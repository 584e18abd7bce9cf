Floorplan
=========

The floorplan follows the data flow. The sample banks of group 0 stand in four
macro columns on the west side and those of group 1 in four columns on the east
side, each facing a narrow pin channel. The element array sits in a centre
strip between the two groups, which keeps the butterfly traffic among the banks
that it reads and writes. The twiddle banks stand at the north end of the
centre strip, next to the elements that they feed. Because all wide pins are on
the south edge, the stream and register logic fills a band along the south
edge, under the columns.

Outline
-------

The outline is a 1.4:1 rectangle with its long edge south. Utilization is the
standard-cell area of the scan-inserted netlist over the core area less the
macro area. It is set to 51% for the base revision, so that the INT16 revision,
at about 1.08 times the logic, lands near 55% in the same outline. The outline
is fixed at RTL freeze from the measured netlist, and the figures below are the
plan's estimate until then.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - estimate
   * - standard-cell area, about 50,000 cells
     - about 7,600 um2
   * - area free of macros, 7,600 / 0.51
     - about 14,900 um2
   * - 18 macros of 16.72 x 42.0 um and 4 of 16.72 x 84.0 um
     - 18,260 um2
   * - core area
     - about 33,200 um2
   * - core, 1.4:1
     - about 215 x 154 um
   * - INT16 revision, 8,200 / 14,900
     - about 55%

Outline at RTL freeze
---------------------

The RTL was frozen at commit ``d6541d4``. Its scan-inserted netlist holds
5,059.8 um2 of standard cells, two thirds of the estimate, so the outline is
smaller than planned. The core is now a setting of the flow (``core_size``) and
no longer follows the netlist, so both revisions use the same outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - at freeze
   * - standard-cell area of the scan-inserted netlist
     - 5,059.8 um2
   * - area free of macros, 5,059.8 / 0.51
     - 9,921 um2
   * - macro area
     - 18,258 um2
   * - core, 1.40:1
     - 198.774 x 141.75 um (28,176 um2)
   * - die, with a 2.16 um margin
     - 203.094 x 146.07 um (29,666 um2)
   * - south band under the macro columns
     - about 12 um

A change of the RTL after the freeze needs a reason from a report, a review or
a failing test. One was made, at commit ``6220d65`` for review finding R14: two
``clk`` registers in the core reset path, which leave the outline as it is. An INT16 revision with 1.08 times the logic would fill about
55% of the same core.

Macro columns
-------------

A core about 154 um high takes three 42 um slots under the north edge (126 um)
and leaves a south band of about 28 um. The 22 macros fill 26 slots, since a
coefficient bank fills two, and need nine columns, about 150 um of the 215.
Every macro has its pins on one long edge on M4, facing a channel of about 6
um. The pins escape upward to M5 and M6 at once, because the macro obstructions
cover M1 to M4 only. Macros are placed in R0 (pins west) or MY (pins east).
Rotated placements are excluded, because the M4 supply pins must stay
horizontal to be crossed by the vertical straps. Each macro keeps a 1 um halo
clear of cells. Stacked slots are 42 M4 tracks (2.016 um) apart, because each
macro's lowest pin sits 0.048 um above its edge, against the obstruction of the
macro below, and the router could not reach it cleanly without the gap. The
macro script finds the macros by master and instance name and derives every
coordinate from the core size and the macro sizes.

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 30

   * - column
     - slots from north
     - orientation
     - pins face
   * - 1
     - coefficient bank 0, group 0 bank 0
     - R0
     - the west channel
   * - 2
     - group 0 banks 1, 2, 3
     - MY
     - the channel between 2 and 3
   * - 3
     - coefficient bank 1, group 0 bank 4
     - R0
     - the channel between 2 and 3
   * - 4
     - group 0 banks 5, 6, 7
     - MY
     - the centre strip
   * - 5
     - twiddle banks 0 and 1, third slot empty
     - R0
     - the centre strip
   * - 6
     - group 1 banks 5, 6, 7
     - R0
     - the centre strip
   * - 7
     - coefficient bank 2, group 1 bank 4
     - MY
     - the channel between 7 and 8
   * - 8
     - group 1 banks 1, 2, 3
     - R0
     - the channel between 7 and 8
   * - 9
     - coefficient bank 3, group 1 bank 0
     - MY
     - the east channel

From west to east the core holds the west channel, columns 1 and 2, a channel,
columns 3 and 4, the centre strip, columns 6 and 7, a channel, columns 8 and 9
and the east channel. The centre strip takes the width left over, about 57 um,
with column 5 centred at its north end. About 40 um of the strip remains beside
the twiddle banks.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - region
     - contents
   * - pin channels
     - each bank's write-data and address multiplexers, and its hold buffers
   * - centre strip and the middle of the south band
     - ``element_array``, ``twiddle_unit`` and the operand network
   * - south band, west of the element array
     - ``stream_in``, ``lite_slave`` and ``ctrl_regs``
   * - south band, east of the element array
     - ``stream_out`` and ``sequencer``

The regions are not fenced, so the placer decides where each unit's cells
go. In the layout picture of the README (r19), which colours the cells by
unit, the register file and sequencer run along the west edge rather than in
the south band, the address generator lies at the north-west corner and at the
north end of the centre strip, the crossbar takes the west half of the centre
strip and the middle of the south band, and the element array the east half
of the strip, most of the south band and the east channel.

The element array needs about 7,500 um2 at 60% density (estimate), which is
more than the centre strip. It fills the strip and the middle of the south band
below it, an inverted T. The crossbar and the stream buses cross the macros on
M5 to M7. Because the 256 stream bits must reach both groups through the south
band, the stream registers are placed under the columns that they serve. The
INT16 converters of the later revision are placed in the south band next to the
stream registers. This arrangement is checked again at the first synthesis and
at RTL freeze.

Spare cells
-----------

Spare cells let a logic fix after tapeout be made in metal alone. They are
placed in clusters on a regular grid over the standard-cell rows, as a block
of this size usually holds about 1 to 2% of its cells as spares. Each cluster
holds the cells below on about 5.9 um of one row, or on two neighbouring rows
where a channel is narrower. The kit has no multiplexer cell, so an AO22 with
one of the cluster's inverters stands in for a MUX2.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - cell
     - per cluster
     - use
   * - ``INVx2``
     - 2
     - inversion, multiplexer select
   * - ``BUFx2``
     - 1
     - buffering, a delay on a new hold path
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-level logic in one cell
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with the inverter
   * - ``XOR2x1``
     - 1
     - comparison, parity
   * - ``SDFHx1``
     - 1
     - a register bit, with scan
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the cluster's tied inputs, and a constant for a fix

The grid pitch comes from the reach that a metal-only change can afford at
850 MHz. A spare gate that joins a path adds a wire to it and back. At the slow
corner an x1 gate slows by about 5 ps per fF (``NAND2x1``), and 25 um of M3 or
M4 carry about 4 fF with the pin, so each 25 um leg costs about 20 ps and a
spare 25 um away about 40 ps, a thirtieth of the ``clk`` period and under half
the setup margin of either revision. A 20 um grid keeps every point of a full
grid within 20 um (Manhattan) of a cluster. Grid points that fall on a macro
are dropped, and those beside one move to the nearest rows with room, so the
reach is held to 25 um. The first grid row lies in the south band, 5 um above
the core's edge, so the stream, register and sequencer logic there has its own
share.

The cells are created after the first global placement from the rows, taps and
keep-outs alone, and are fixed at their sites before the logic is legalized.
Both revisions therefore have the same spares at the same sites. Their inputs
are tied low by the cluster's ``TIELOx1``. Every spare except the flip-flop,
and the tie net, is marked dont_touch, so repair neither sizes nor buffers
them. The flip-flop is left free, because the clock tree builder stops on a
dont_touch register. Its clock pin is tied low, so it is no sink of the tree.
Spares are not on a scan chain.

Utilization, as specified above, counts the scan-inserted netlist, which holds
no spare. ``make check-utilization`` reports the spares and their tie cells
apart, and ``make check-spares`` measures the spare capacity near each point of
the rows and, for the INT16 revision, that each spare stands where it does in
the base revision.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - spare capacity, measured on the finished layouts (runs r19 and r20)
     - both revisions
   * - clusters
     - 44, 10 of them in the south band
   * - spare gates and flip-flops
     - 484 and 44 (528 cells, 66.1 um2)
   * - tie cells
     - 88 (3.8 um2)
   * - spare area over the free core area
     - 0.67% (and 0.04% for the tie cells)
   * - farthest point of the rows from a cluster's centre
     - 24.6 um (Manhattan), near the twiddle banks at the north edge
   * - least spare capacity within 25 um of any point of the rows
     - 11 gates and 1 flip-flop
   * - spares at the same sites in both revisions
     - all 616 cells, tie cells included

The INT16 ECO1 change took 90 spare gates and 9 flip-flops of 21 clusters
(INT16 ECO1 change note). The converters' four terms needed more gates than
the clusters near the converters hold, so only the gates on the latest paths
stand beside their logic and the rest up to 61 um away. A cluster's
``TIEHIx1`` drives nothing in the netlist, so sign-off counts one that a fix
connects as an added cell. A fix ties inputs high by joining a gate's inputs
in pairs instead.

Pins
----

The south edge holds the AXI4-Lite interface, the input stream, the output
stream and ``irq``, from west to east in the order of the port table in the
Interface document, each bus least significant bit first. These 369 pins are
spread evenly over the core width. The north edge holds the 37 pins of the
clocks, resets and scan ports at a 1 um pitch over the middle of the centre
strip. Both edges use M5. The pin order file is generated from the port table.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layer
     - use
   * - M1, M2
     - standard-cell rails
   * - M4
     - SRAM supply pins, joined to the M9 straps that cross them
   * - M8
     - horizontal supply straps
   * - M9
     - vertical supply straps, which are also the block's supply pins

Via stacks join the rails and the macros' M4 supply pins to the straps. The
rail stacks are kept narrow so that they leave the vertical tracks of M3 to M7
free. The strap pitch is chosen from the static IR-drop analysis, with a denser
pitch over the element array if needed.

The static IR drop is limited to 3% of the supply on each rail, VDD and VSS,
measured from the tile's M9 pins, with each SRAM taken at 2 mW at full access
rate (an estimate) on top of its Liberty power, and the standard cells at the
activity of the sustained workload run. With their clocks gated, the 22 SRAMs
draw 51.2 mW in all, 44 mW of it the estimate (r19). When the tile sits in the
chip, the drop of the chip's grid down to the tile's pins adds to the tile's
own, and the limit is shared between the levels (see Integration notes).

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layers
     - use
   * - M1
     - cell pins and rails
   * - M2 to M7
     - signal routing, so that signals stay within M1 to M7
   * - M4 to M7
     - clock routing
   * - M5 to M7
     - crossbar and stream buses over the macros
   * - M8, M9
     - supplies only
