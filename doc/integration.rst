Integration notes
=================

``rsp_tile`` is handed over as a hard block, once for the base revision and
once for the INT16 revision. Both come from one floorplan, with the outline,
pins and macros at identical locations, and either can be dropped into the same
place on the chip.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the routed block with the SRAM macros merged
   * - LEF
     - outline, signal pins on M5, supply pins on the M9 straps, and the
       obstructions
   * - Liberty
     - timing of the ports, one file each for the slow, typical and fast
       corners, each written in a session of its own
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the constraints of each mode, ``func`` and ``shift``
   * - pin order
     - the generated pin order of both edges
   * - change note
     - one page on what the INT16 revision moved

Clocks and resets
-----------------

The chip supplies ``clk`` at 850 MHz and ``lite_clk`` at 425 MHz, divided from
the same source, with every rising edge of ``lite_clk`` on a rising edge of
``clk``. Either of the two ``clk`` edges may be the aligned one. The AXI4-Lite
bridge must run on the same divided clock, because the AXI4-Lite ports are
timed against ``lite_clk`` at the boundary. In the shift mode the tester drives
both clock ports at 100 MHz with aligned edges.

``rst_n`` and ``lite_rst_n`` are asynchronous, active low, and independent.
``lite_rst_n`` must be asserted together with the bridge's reset, and ``rst_n``
together with the reset of the network stop on both streams. Both clocks must
run while a reset is asserted and released, and each reset port must be held
low for at least four cycles of its own clock. The effect of each reset alone
is given in Clocks, resets and scan.

Ports
-----

On the south edge the pins are, from west to east, the AXI4-Lite interface, the
input stream, the output stream and ``irq``, which is the network stop's order.
Clocks, resets and scan are on the north edge. The port table in the Interface
document is the source of the pin order. Every port budget counts from the mean
clock arrival at the tile's registers and is given in Clocks, resets and scan,
section Port budgets. The budgets assume that the chip drives every input with
``BUFx4_ASAP7_75t_L`` or a stronger cell and loads every output with no more
than 5 fF.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the tile's M9 straps, and the chip's
grid connects to them from above. Static IR drop inside the tile is held to 3%
of the supply on each rail, with each SRAM taken at 2 mW. Because the drops of
the chip's grid and the tile's grid add up, the chip's own drop down to the
tile's M9 pins must fit within whatever the chip's total limit leaves after the
tile's 3%.

Scan
----

The tile has 16 scan chains, chain i from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``lite_clk``. The chip
connects ``scan_en`` and both clock ports to the tester's shift controls, and
holds ``scan_en`` at 0 in functional operation. The chain lengths and order
come with the netlist. The SRAMs are not scanned.

INT16 revision
--------------

The INT16 revision adds packed INT16 I/Q on both streams, four complex samples
per beat, with a block exponent for input conversion and another for output
rounding and saturation. It uses the descriptor fields that the base revision
reserves (the input and output formats in DESC_WORD0 bits 9 and 10, and the
block exponents in bits 23:16 and 31:24), and sets CAPABILITY bit 16. Software
for the base revision keeps those fields at 0 and runs unchanged. The revision
adds 7.2% more cells at synthesis. Pins, outline, macro placement and pin
placement are unchanged, which the location record ``flow/locations.txt`` and
the revision's sign-off check, so the chip needs no change beyond the new views.

The revision's views are built by ``make int16-views`` into
``build/int16/views``, in the same form as the base revision's. Its database,
GDS and netlist are in ``build/int16/flow``. What the revision moved is given
in the INT16 revision note.
