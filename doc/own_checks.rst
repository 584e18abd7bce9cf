Own checks
==========

The sign-off command measures timing, routing, power, IR drop, DRC and LVS,
but not every target of the specification. The own checks hold the layout to
the rest. ``make own-checks`` runs seven of them on the routed layout, and
``make signoff`` runs them after the sign-off command whatever its verdict.
``make check-floorplan`` runs in CI on the placed design. Every check exits
with 1 on a fault, and a check that cannot run (a missing file, a tool or
simulator error) fails as well. Any target is run for the INT16 revision as
``make int16-TARGET``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - make target
     - holds the design to
     - bound and its source
   * - ``check-scan-shift``
     - Each of the 16 chains of the routed netlist is traced from
       ``scan_in[i]`` through the scan inputs of its flops, buffers and
       inverters to ``scan_out[i]``. A random pattern is then shifted through
       every chain at 100 MHz with ``scan_en`` at 1, in a gate-level
       simulation without cell timing, and 64 bits are compared at each scan
       output (``scripts/check_scan_shift.py``).
     - every chain traced and no bit wrong. Specification: full scan in 16
       chains, scan shift at 100 MHz. Sign-off times the shift mode but does
       not shift data.
   * - ``check-reset-outputs``
     - Four-state simulation of the routed netlist: both reset ports low for
       16 ``clk`` cycles, then 64 cycles out of reset. From cycle 5 on, once
       both synchronizers hold the reset, no control output (every port named
       ``*ready``, ``*valid``, ``*last``, ``*resp`` and ``irq``, 11 in all)
       may be unknown (``scripts/check_reset_outputs.py``).
     - no unknown cycle. Specification: no control output is unknown after
       reset, and every ready and valid at a port is gated by the
       synchronized reset.
   * - ``check-vt-share``
     - Share of SLVT cells among the logic cells of the final DEF, without
       fill, decap, taps and macros. A cell of any flavour other than LVT and
       SLVT is a fault (``scripts/check_vt_share.py``).
     - 35% (``SLVT_LIMIT``). Specification: SLVT on at most 35% of the cells.
   * - ``check-clock-tree``
     - Clock arrival at every flop's clock pin, at SS and FF in the func mode
       with the final SPEF. The spread of each clock's arrivals, and the mean
       ``lite_clk`` arrival against the mean at the ``clk`` registers that
       exchange data with ``lite_clk`` registers. SRAM clock pins are left
       out of the spread, because they arrive early by design. Each SRAM's
       lead is its clock pin's arrival against the mean arrival at the
       ``clk`` registers that drive its inputs, at SS and FF
       (``scripts/check_clock_tree.tcl``).
     - skew 60 ps (``CLOCK_SKEW_LIMIT``), balance 20 ps
       (``CLOCK_BALANCE_LIMIT``) and an SRAM lead of at least 40 ps at FF
       (``SRAM_LEAD_LIMIT``), all set in ``flow/backend.mk`` and not by
       the specification. The lead bound is the least lead at which the SRAM
       input hold stays positive without hold buffers (Clocks, resets and
       scan, section SRAM inputs). The skew bound backs up the port budgets, which
       count from the mean arrival, and sign-off's skew check at the port
       registers. The balance bound backs up the zero-cycle hold between the
       domains (Clocks, resets and scan, section Between the domains) and
       sign-off's hold check.
   * - ``check-locations``
     - Pin shapes and layers, and macro origins and orientations, in the final
       DEF against the base revision's record ``flow/locations.txt`` (507
       lines, written by ``make record-locations``)
       (``scripts/check_locations.py``).
     - every line equal. Specification: pins and macros at identical
       locations in both revisions.
   * - ``check-utilization``
     - Utilization of the final layout, computed as the floorplan stage
       computes it and described below (``scripts/check_utilization.py``).
     - 50 to 52% for the base revision, 53 to 57% for the INT16 revisions
       and both grades (``UTILIZATION_BOUNDS``). Specification: the outline is fixed at 51%
       with the base netlist, so that the INT16 revision lands near 55%.
   * - ``check-spares``
     - The spare cells of the final DEF by cluster, with their count and area
       apart from their tie cells, the distance from every point of the rows
       (1 um apart) to the nearest cluster's centre, and the spare gates and
       flip-flops within that distance of each point. A spare whose output
       drives a net counts as used, and is reported apart from the free ones;
       only free spares count in the capacity near each point. For the INT16
       revisions and both grades, every spare and tie cell against the
       base revision's final DEF (``scripts/spare_report.py``).
     - 25 um (``SPARE_REACH``, Manhattan) and every spare at the same site,
       master and orientation in both revisions. Source: the spare plan in
       the Floorplan document, section Spare cells.
   * - ``check-floorplan``
     - The placed design and the flow's settings: utilization of the base
       netlist against the flow's setting. The 22 macros in R0 or MY, inside
       the core, apart, each with a keep-out larger than itself and no cell
       inside one. Signal pins on their edges in the order of the interface
       table and at most on M7. Signals within M1 to M7 and ending at M7,
       supplies on M1, M2, M8 and M9 only, with their pins on M9. Every scan
       flop but the spare flops in one chain from ``scan_in[i]`` to ``scan_out[i]``, each chain on
       one clock, the ``clk`` chains within 2 flops of each other in length
       and no chain ending on a synchronizer's first stage
       (``scripts/check_floorplan.tcl``).
     - utilization within 1 point of 51% for the base revision, 55% for
       the INT16 revisions and the 1.0 GHz grade, and 56% for the 1.2 GHz
       grade, whose netlist synthesis at 833 ps makes larger (56.24%, r29),
       and no other fault. The targets are those
       of the Floorplan document and of Clocks, resets and scan, section Scan.
       The macro orientations keep the M4 supply pins horizontal under the
       vertical straps.

Utilization
-----------

Utilization is computed as the floorplan stage computes it: the standard-cell
area of the synthesized netlist, with each flop taken at the size of the scan
flop that replaces it, over the core area less the macro area.
``scripts/check_utilization.py`` takes the core (the bounding box of the rows)
and the macros from the final DEF, and the cell sizes from the LEF files.

The base revision is held to 1 point around the 51% at which its netlist fixed
the outline. The plan puts the INT16 revision at 1.08 times the base
revision's logic, 55% against 51%, and its bounds leave 2 points either way,
which is about 4% to 12% more cell area than the base revision's 5,059.8 um2.
The check also prints the area of all placed cells but fill, decap and taps,
which sign-off reports as ``cell_area_um2``, and its share of the same area,
with no bound on either. It splits the difference between the two by cell
name: netlist cells resized, and cells that layout added as the clock tree,
hold buffers, port buffers, repair buffers and logic that the repair rebuilt,
less netlist cells that the repair removed. The split is reported, not
judged.

Failing inputs
--------------

Each check was seen to fail on a changed copy of a layout and to pass on the
unchanged copy. Every run used the command line that ``make -n`` prints for its
target, with ``BUILD`` set to a scratch folder that held the copy, and with the
router, the simulator and OpenROAD on 4 threads. A lowered bound was passed as
the make variable would pass it.

The location and utilization checks ran on copies of the base revision's final
DEF built from commit ``e94b6bc``. The other five ran at commit ``f0eb6a1`` on
copies of the base layout of run r13 (``make signoff SIGNOFF_ARGS=--record`` on
commit ``e2c3b17``, whose flow inputs and check scripts ``f0eb6a1`` leaves
unchanged): its final netlist, DEF, database and SPEF, and its placed DEF for
``check-floorplan``.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - check
     - input
     - output
   * - scan shift
     - final netlist with ``SE`` of ``u_bank_xbar.coef_data_q[53]``, the 100th
       flop of chain 3, tied to 0
     - ``chain 3: scan_out x at cycle 357``,
       ``scan shift: 66 bits wrong``,
       ``scan shift: FAIL (15 of 16 chains shift, simulator exit 1)``
   * - scan shift
     - the same flop's ``SI`` left open
     - ``scan chain 3: after 99 flops the net _1114_ reaches 0 scan inputs or
       outputs, not one``
   * - reset outputs
     - final netlist with the reset taken out of ``u_lite_slave.bvalid_q``:
       both inputs of the AO33 gate at its ``D`` that carry the synchronized
       ``lite_rst_n`` tied to 1
     - ``s_axil_bvalid unknown in 61 cycles from cycle 19``,
       ``s_axil_arready unknown in 59 cycles from cycle 21`` (and the same
       for ``s_axil_awready`` and ``s_axil_wready``),
       ``reset outputs: FAIL (simulator exit 1)``
   * - vt share
     - final DEF with every third LVT logic cell changed to its SLVT twin
     - ``vt share: 39863 cells, LVT 25000, SLVT 14863 (37.3%), other 0``,
       ``vt share: FAIL, SLVT above 35%``
   * - vt share
     - the unchanged DEF with ``SLVT_LIMIT=5``
     - ``vt share: FAIL, SLVT above 5%``
   * - clock tree
     - the unchanged layout with ``CLOCK_SKEW_LIMIT=30``
     - ``clock tree: FAIL, clk skew 35.8 ps in func_ss over 30 ps``,
       ``clock tree: FAIL, clk skew 32.3 ps in func_ff over 30 ps``,
       ``clock tree: FAIL, 2 faults``
   * - clock tree
     - the unchanged layout with ``CLOCK_BALANCE_LIMIT=2``
     - ``clock tree: FAIL, lite_clk -4.3 ps off clk in func_ss, over 2 ps``,
       ``clock tree: FAIL, lite_clk -2.7 ps off clk in func_ff, over 2 ps``
   * - clock tree
     - the layout built at commit ``9dc2780`` (SRAM clocks gated and built into the
       register tree) with ``SRAM_LEAD_LIMIT=60``
     - ``clock tree: FAIL, g_coef\[0\].u_coef_bank.u_macro clock leads its
       registers by 46.4 ps at FF, under 60 ps`` and 20 lines more for the
       other macros under 60 ps
   * - locations
     - final DEF with ``irq`` moved 36 nm east
     - ``recorded, not in the DEF: pin irq M5 -12 -42 12 42 at 200652 42 N``,
       ``in the DEF, not recorded: pin irq M5 -12 -42 12 42 at 200688 42 N``,
       ``locations: FAIL, 1 recorded lines differ and 1 lines are new``
   * - locations
     - final DEF with one ``fakeram_256x64`` removed
     - ``locations: FAIL, 1 recorded lines differ and 0 lines are new``
   * - utilization
     - the same DEF at 50 to 52%
     - ``utilization: FAIL, 47.64% is outside 50 to 52%``
   * - utilization
     - the unchanged DEF at the INT16 revision's bounds, 53 to 57%
     - ``utilization: FAIL, 51.02% is outside 53 to 57%``
   * - utilization
     - the unchanged DEF without the macro LEF files
     - ``utilization: FAIL, no LEF defines fakeram_256x128 or 1 other
       masters, used in the DEF``
   * - floorplan
     - placed DEF with ``g_coef[0].u_coef_bank.u_macro`` turned from N to S
     - ``FAULT: g_coef\[0\].u_coef_bank.u_macro is placed R180``,
       ``check_floorplan: 1 faults``
   * - floorplan
     - placed DEF with ``irq`` moved from the south edge to the north edge
       (y 42 to 146028 nm)
     - ``FAULT: irq is not on the south edge``, ``check_floorplan: 1 faults``

The spare check ran at commit ``f33897c`` on the base layout built from it
and on copies of that layout's final DEF, and the floorplan check's exception
for spare flops with the script of the next commit on a copy of r19's placed
DEF.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - check
     - input
     - output
   * - floorplan
     - the placed DEF of r19 with ``spare_00_sdfh_0`` renamed
       ``extra_00_sdfh_0``, so that it no longer reads as a spare
     - ``FAULT: extra_00_sdfh_0 is in no chain``, ``check_floorplan: 1
       faults``
   * - spares
     - the unchanged DEF with the reach lowered to 20 um
     - ``spares: FAIL, a row point lies 24.6 um from the nearest cluster,
       over 20 um``
   * - spares
     - the DEF with ``spare_07_nand2_1`` moved 1 mm east, compared with the
       unchanged DEF
     - ``spares: FAIL, 1 spare cells differ from build/flow/final.def, first
       spare_07_nand2_1``
   * - spares
     - the unchanged DEF compared with the release 1.1 layout (r16)
     - ``spares: FAIL, 616 spare cells differ from .../final.def, first
       spare_00_ao22_0``
   * - spares
     - the release 1.1 layout (r16), which has no spares
     - ``spares: FAIL, .../final.def holds no spare cells``
   * - spares
     - the INT16 ECO1 layout's final DEF cut before its NETS section, with the
       script that tells used from free spares
     - ``spares: FAIL, .../nonets.def has no NETS section``

On the unchanged copies every check passed:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - scan shift
     - ``scan shift: PASS, 16 chains at 100 MHz``, with 357 or 358 flops in
       chains 0 to 14 and 100 in chain 15
   * - reset outputs
     - ``reset outputs: PASS``, the 11 control outputs known from reset on
   * - vt share
     - ``vt share: 39863 cells, LVT 37500, SLVT 2363 (5.9%), other 0``
   * - clock tree
     - ``clk`` skew 35.8 ps at SS and 32.3 ps at FF, ``lite_clk`` 3.1 and
       3.2 ps, ``lite_clk`` 4.3 and 2.7 ps ahead of the 110 ``clk`` registers
       that it meets, ``clock tree: PASS``
   * - locations
     - 507 lines equal to the record, on the ``e94b6bc`` DEF and on the r13
       layout
   * - utilization
     - 51.02% on the ``e94b6bc`` DEF (5,059.8 um2 of cells in 9,918.0 um2
       free of macros), 50.96% on the r13 layout (5,053.9 um2)
   * - floorplan
     - ``utilization: 50.96% of the base netlist, 55.09% as placed``,
       ``check_floorplan: passed (22 macros, 369 south and 37 north pins, 5459
       scan flops)``

On the INT16 revision's layout, built from the work tree at commit
``71d146e`` before its ECO round, the location and utilization checks passed
as well, with 507 lines equal and 54.32% (5,387.8 um2, 34,531 cells at
synthesis). Its placed cells fill 61.26%, against 58.23% for the base.

Reports
-------

Two reports read what a run left and fail rather than print a partial
figure. ``make power-split`` splits sign-off's workload power into standard
cells, SRAM Liberty power and the specification's 2 mW per macro, and then by
unit (elements, crossbar, address generator, twiddle unit, streams, sequencer
and registers, clock tree, macros, spare cells). Clock gates count with the clock tree.
Cells that repair added at the top level take the unit of the cells they
drive, else of their driver, and a cell with neither is listed as unassigned.
It failed on a copy of the base run's ``instances.tsv`` with one cell renamed
out of the netlist (``power split: FAIL, 1 powered cells of instances.tsv are
not in .../layout/final.v``) and on a run folder without a netlist
(``power split: FAIL, no netlist .../layout/final.v``).

``make report-scan-enable`` gives the worst slew over the ``scan_en`` tree in
each mode, and in shift mode the worst setup slack at SS and hold slack at FF
of the paths from ``scan_en`` with the number of endpoints they reach. It fails
when no path from ``scan_en`` is found in a scene.

``make report-clock-arrivals`` gives the mean, least and latest clock arrival
of each tree at SS and FF (``scripts/clock_arrivals.tcl``). A tree is a clock
root's ungated sinks in one top-level unit, or the sinks behind one clock gate,
with the SRAM gates summed by macro type. It reads the tree stage's database
twice, once on the stage's estimate and once on a global route of it, and the
final database on sign-off's extraction where a sign-off run left one, else on
the flow's own. It failed on a missing database, a missing SPEF, a clock pin
cut from its net and a clock pin moved onto a data port.

``make report-hold-causes`` counts the hold buffers of the clock tree stage by
the endpoint each serves: input ports, scan inputs, SRAM inputs or other. It
reads the database written before the stage's repairs and the stage's own.
Given the base tree with the INT16 revision's stage it failed with ``hold
causes: FAIL, u_bank_xbar._07336_/A is not in the tree database``, and with
the two databases swapped with ``hold causes: FAIL, no new hold buffers``.

INT16 ECO1 revision
-------------------

``make eco1-own-checks`` runs the seven checks on the ECO revision's layout,
with the INT16 revision's utilization bounds and the spare sites compared with
the base revision's, and then the floorplan check on its final DEF, which holds
the clk chains within two flops of each other after the new flops joined them.

``make eco1-patch`` checks its patch before it writes it: every new register's
next state and every rewired pin is simulated through the patch and the INT16
layout's netlist on 32,768 random states, biased towards the exponents, shifts
and fractions where the flag changes, and compared with the RTL's
(``scripts/eco1_patch.py``). With ``ECO1_PATCH_FAULT=p2_u:NAND2`` (one gate of
part 2 made a NAND2) it failed with ``the patch differs from the RTL at so_rs,
so_beat_w, ..., part 2 flag``, and with ``ECO1_PATCH_FAULT=cr_r17:AND2`` at
``cr_r17``.

``make eco1-change-note`` fails when the two layouts differ in any component,
when a connection of the patch is missing from the ECO layout, or when a new
flop is not where the patch puts it in its chain. It failed on a start DEF with
one inverter moved by one site (``1 components differ between ...``).
