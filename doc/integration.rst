Integration notes
=================

``rsp_tile`` is handed over as a hard block, once for the base revision and
once for the INT16 revision, and again for the INT16 ECO1 revision and the
1.0 GHz and 1.2 GHz grades. All come from one floorplan, with the outline,
pins and macros at identical locations, and any of them can be dropped into
the same place on the chip. The first three are 850 MHz databases; the grades
are timed at 1.0 GHz and 1.2 GHz.

Hand-off
--------

``make handoff`` gathers the base revision's hand-off into ``build/handoff``,
and ``make int16-handoff`` the INT16 revision's into ``build/int16/handoff``.
Each folder holds the files below and ``MANIFEST.rst``, which gives the size
and SHA-256 of every file, the commit that the folder was gathered at (marked
``-dirty`` if the work tree had changes), and the sign-off run whose parasitics
it carries, with that run's verdict and time. The target takes the layout, the
views (``make views``) and a sign-off run of the same layout as they are, and
fails with the name of any that is missing. It also fails if the synthesized
netlist is older than its sources, if a view is older than the layout, if the
sign-off run failed, or if its report does not list the layout, the netlist and
both SDC files with their SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``rsp_tile.odb``, ``rsp_tile.def``
     - the routed database and its DEF, after the ECO round where there was one
   * - ``rsp_tile.gds``
     - the block with the standard cells merged. The 22 SRAMs are empty cells
       named after their masters, ``fakeram_256x64`` and ``fakeram_256x128``,
       because the kit's memories have no layout.
   * - ``rsp_tile.v``
     - the final netlist with the scan chains stitched, without fill and taps
   * - ``rsp_tile.lef``
     - outline, signal pins on M5, supply pins on the M9 straps, and the
       obstructions
   * - ``rsp_tile_ss.lib``, ``rsp_tile_tt.lib``, ``rsp_tile_ff.lib``
     - timing of the ports at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session of its own
   * - ``rsp_tile_SS.spef``, ``rsp_tile_TT.spef``, ``rsp_tile_FF.spef``
     - parasitics as sign-off extracted them for each corner. The kit has one
       set of extraction rules, so the three files are equal.
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode as signed off
   * - ``rsp_tile_func.sdc``, ``rsp_tile_shift.sdc``
     - the same constraints as the timing tool wrote them on the built clock
       tree
   * - ``pin_order.tcl``
     - the pin order of both edges, generated from the port table
   * - ``int16_revision.rst``
     - INT16 revision only: its targets and what it moved

``func.sdc`` and ``shift.sdc`` take the ``clk`` period in ps from the
environment variable ``CLK_PERIOD_PS``: 1176 where it is unset, 1000 for the
1.0 GHz grade and 833 for the 1.2 GHz grade, whose hand-offs must be read with
it set. ``lite_clk`` is at
twice the period and the reset ports' bound at half of it. They source the
sign-off command's helper
(``/opt/signoff/sdc.tcl``, for ``at_mean_arrival``), so they read only where that
command is installed, and they propagate the clocks only where
``clock_tree_built`` is set to 1 before they are read. ``rsp_tile_func.sdc`` and
``rsp_tile_shift.sdc`` read alone with the netlist and the kit's libraries.
Their port delays refer to the clock pin of the register whose arrival is
nearest the mean (``-reference_pin``), which is how the budgets below count.

Clocks
------

The chip supplies ``clk`` at 850 MHz and ``lite_clk`` at 425 MHz, divided from
the same source, with every rising edge of ``lite_clk`` on a rising edge of
``clk``. Either of the two ``clk`` edges may be the aligned one, and the tile is
correct for both. Sign-off times both clock pins with their rising edges at the
same instant, so the chip must balance the two clocks to the tile's pins. Skew
between the pins adds to the paths between the domains, whose hold check is
zero-cycle. The AXI4-Lite bridge must run on the same divided clock, because
the AXI4-Lite ports are timed against ``lite_clk`` at the boundary. In the shift
mode the tester drives both clock ports at 100 MHz with aligned edges.

Resets
------

``rst_n`` and ``lite_rst_n`` are asynchronous, active low, and independent.
``lite_rst_n`` must be asserted together with the bridge's reset, and ``rst_n``
together with the reset of the network stop on both streams. Both clocks must
run while a reset is asserted and released.

Each reset port must be held low for at least four cycles of its own clock.
The core's registers take their reset values four ``clk`` cycles after
``rst_n`` falls, and leave them four cycles after it rises. The AXI4-Lite
readies fall before the core is reset and rise in the first ``lite_clk`` cycle
after its reset has ended. The lite reset takes effect two ``lite_clk`` cycles
after ``lite_rst_n`` falls and ends two cycles after it rises. The edge-by-edge
sequence and the effect of each reset alone are given in Clocks, resets and
scan, section Resets.

Ports
-----

On the south edge the pins are, from west to east, the AXI4-Lite interface, the
input stream, the output stream and ``irq``, which is the network stop's order.
These 369 pins are spread evenly over the core width. Clocks, resets and scan
are on the north edge, 37 pins at a 1 um pitch centred on the die. Every signal
pin is an M5 rectangle of 0.024 x 0.084 um on the die edge. The port table in
the Interface document is the source of the pin order, and ``pin_order.tcl``
lists it.

Every port budget counts from the mean clock arrival at the tile's registers
and is given in Clocks, resets and scan, section Port budgets. The budgets
assume that the chip drives every input with ``BUFx4_ASAP7_75t_L`` or a
stronger cell and loads every output with no more than 5 fF.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the tile's M9 straps, and the chip's
grid connects to them from above. Static IR drop inside the tile is held to 3%
of the supply on each rail, measured from the M9 pins. Sign-off takes each SRAM
at its Liberty power plus the specification's estimate of 2 mW, which it adds
to the macro's own figure rather than putting in its place. The IR drop is
judged at this higher current, and both the power and the drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - workload power at TT, and static IR drop
     - base (r19)
     - INT16 (r20)
   * - standard cells
     - 14.4 mW
     - 14.5 mW
   * - SRAMs, from their Liberty models
     - 7.2 mW
     - 7.2 mW
   * - SRAMs, 22 x 2 mW added by sign-off
     - 44.0 mW
     - 44.0 mW
   * - total
     - 65.6 mW
     - 65.7 mW
   * - IR drop, VDD and VSS
     - 0.83%, 0.61% (5.8 mV worst)
     - 0.49%, 0.59% (4.1 mV worst)

The SRAM figure is what the typical view gives with each macro's clock gated
by its enable. The view charges the clock pin at every edge that reaches the
macro, so a production memory, whose power depends on its enable in its own
way, will give another figure.

``make power-split`` (and ``make int16-power-split``) takes the parts from the
sign-off run's ``power/instances.tsv``. Because the drops of the chip's grid
and the tile's grid add up, the chip's own drop down to the tile's M9 pins must
fit within whatever the chip's total limit leaves after the tile's share, which
is at most 3% and was measured at 0.83% (r19).

Spare cells
-----------

Both revisions hold the same 44 clusters of spare cells at the same sites, for
a logic fix in metal after tapeout: inverters, buffers, NAND2, NOR2, AOI22,
OAI22, AO22, XOR2 and one scan flop in each, with their inputs tied low by the
cluster's tie cell (Floorplan, section Spare cells). Their instance names start
with ``spare_``. They drive nothing, are on no scan chain, and the flops' clock
pins are tied low, so they add no clock sink.

SRAM views
----------

The SRAMs are the kit's ``fakeram_256x64`` (18) and ``fakeram_256x128`` (4),
which have a typical timing view only and no layout. The following rest on
them and must be checked again once the chip's own memories take their place:

- timing of every SRAM path at SS and FF, taken from the typical view with a
  10% derate, early and late, and with that the SRAM clock's lead (45.2 to
  63.0 ps at FF in r19, 49.4 to 62.9 ps in r20, against 50 ps planned) and
  the hold buffers on the SRAM inputs (Clocks, resets and scan, section SRAM
  inputs)
- power and IR drop, which take each SRAM at its typical Liberty power plus
  the specification's estimate of 2 mW
- the GDS, which holds the SRAMs as empty cells, and DRC and LVS, which treat
  them as black boxes

Scan
----

The tile has 16 scan chains, chain i from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``lite_clk``. The chip
connects ``scan_en`` and both clock ports to the tester's shift controls, and
holds ``scan_en`` at 0 in functional operation. In shift mode ``scan_en`` has the budget of the
scan ports: the tester may change it up to 4.0 ns after a rising edge of either
clock. The chain lengths and order
come with the netlist. The SRAMs are not scanned.

INT16 revision
--------------

The INT16 revision adds packed INT16 I/Q on both streams, four complex samples
per beat, with a block exponent for input conversion and another for output
rounding and saturation. It uses the descriptor fields that the base revision
reserves (the input and output formats in DESC_WORD0 bits 9 and 10, and the
block exponents in bits 23:16 and 31:24), and sets CAPABILITY bit 16. Software
for the base revision keeps those fields at 0 and runs unchanged. Pins,
outline, macro placement and pin placement are unchanged, which sign-off's
frozen check and the location record ``flow/locations.txt`` check, so the chip
needs no change beyond the new files. The revision's targets and what it moved
are given in the INT16 revision note.

1.0 GHz grade
-------------

The grade is the INT16 revision with the SATURATED interrupt (as in the INT16
ECO1 revision), laid out anew at 1.0 GHz in the same outline, with the same
pins and macro sites (``make int16-1g-handoff`` into ``build/int16_1g/handoff``,
with ``int16_1g_grade.rst`` in place of the revision notes). The chip supplies
``clk`` at 1.0 GHz and ``lite_clk`` at 500 MHz, divided and aligned as above.
The port budgets stay the same in ns (470 ps on the streams, 1,180 ps on
AXI4-Lite, 650 ps on ``irq``), so the tile keeps less of each period and the
neighbours keep theirs. The grade's targets and figures are in the 1.0 GHz
grade note.

1.2 GHz grade
-------------

The 1.2 GHz grade is the same function with one more RTL patch, which changes
only the element and keeps every cycle at the ports, laid out anew at 1.2 GHz
in the same outline, with the same pins and macro sites (``make
int16-1200mhz-handoff`` into ``build/int16_1200mhz/handoff``, with
``int16_1200mhz_grade.rst`` in place of the revision notes). The chip supplies
``clk`` at 1.2 GHz and ``lite_clk`` at 600 MHz, divided and aligned as above,
with the same port budgets in ns. The grade's targets and figures are in the
1.2 GHz grade note.
