Release notes
=============

A release of ``rsp_tile`` is a commit whose layouts were rebuilt from clean checkouts and signed off
with sign-off's release bars, with the locked limits and the record compared. Timing is at the SS
corner in the functional mode unless a row says otherwise, and power is the workload estimate at TT.
Each figure names the run that measured it.

Release 1.5
-----------

:Commit: ``9eae6be``
:Databases: base (r19), INT16 (r20) and INT16 ECO1 (r23) at 850 MHz, the 1.0 GHz grade (r25) and the
            1.2 GHz grade (r29)
:Record: `r30 <../runs/r30-release-1.5.rst>`_

Release 1.5 adds the 1.2 GHz grade of the INT16 revision (`1.2 GHz grade note
<int16_1200mhz_grade.rst>`_). Its RTL is that of the 1.0 GHz grade with one more patch,
``eco/int16_1200mhz_fma32.patch``, which changes only the element and keeps its latency, its registers
and its result. It was laid out from synthesis with ``clk`` at 0.833 ns and ``lite_clk`` at 1.666 ns
inside the INT16 revision's outline, pins, pin order and macro sites, and signed off by
``signoff/rsp_tile_int16_1200mhz.toml`` against the locked 1.2 GHz limits. ``make int16-1200mhz-signoff``
builds it in ``build/int16_1200mhz``.

Three runs closed it. With the flow as it stood, every class of path met on the global routes before
repair (r27), but the netlist filled 57.04% of the free core and SLVT took 34.8% of the cells. The
element patch took the netlist to 56.24% (r28). The repairs then left 38.1% of the cells in SLVT, and
the ECO round now swaps SLVT cells back to LVT where setup keeps 30 ps, judged on the flow's extraction
after its own routing (r29). No limit or budget was moved. The grade's floorplan check holds the
netlist to 56%, where the INT16 revision's holds it to 55%.

.. image:: images/layout_int16_1200mhz.png
   :width: 360

The picture is the grade's routed layout (r29).

=========================================  ==========================  ===================================
target                                     specification               1.2 GHz grade (r29)
=========================================  ==========================  ===================================
core clock, setup at SS, func              1.2 GHz (0.833 ns), at      +30.7 ps (TT +80.7, FF +93.0)
                                           least +20 ps
AXI4-Lite clock                            600 MHz, synchronous        met in the same run, crossings
                                                                       +120.3 ps or more
hold at SS and FF, both modes              at least 0                  +22.7 ps at SS, +5.2 ps at FF
scan shift, setup at SS                    100 MHz                     +235.1 ps
port budgets                               470, 1,180, 650 ps, and     met, every port class +25.2 ps or
                                           4.0 ns in shift, unchanged  more at sign-off's extraction
2,048-point FFT x elements (bench)         at most 84,000 cycles       20,084 x 4 = 80,336
read-to-write loop (schedule generator)    at most 20 cycles           19 (no stage added)
die area (goal)                            at most 29,666 um2          29,665.94 um2
outline, pins, pin order                   the INT16 revision's        frozen check passes, 507 of 507
                                                                       location lines equal
power (workload, TT, estimate)             goal: at most 105.0 mW      93.53 mW (cells 22.45, SRAM Liberty
                                                                       8.95, SRAM at 2.824 mW each 62.13)
static IR drop, worst rail (estimate)      at most 3% per rail         0.89% (VSS, 6.26 mV)
SLVT share (own check)                     at most 35% of cells        11.0%
utilization (own check)                    against INT16's 54.75% and  56.24%, and 63.50% as placed
                                           1.0 GHz's 55.75%
cells at synthesis, and in the layout      about 50,000 and 54,000     36,679 and 44,016
clock skew, SRAM lead at FF (own check)    plan: 50 ps lead            ``clk`` 18.4 ps at SS, lead 46.0 to
                                                                       62.3 ps
spare cells (own check)                    plan: 1 to 2% of cells      the same 616 cells at r19's sites,
                                                                       none used
router, DRC and LVS                        clean                       0 markers, DRC and LVS pass
coverage                                   90% lines and branches      100% lines, 99.9% branches
mutants                                    26 of 30, 14 of 20          28 of 30, 19 of 20
=========================================  ==========================  ===================================

The 1.2 GHz port classes are from the path class report at sign-off's parasitics, which reads 5.5 ps
less than sign-off. By the same static timing, the grade's layout meets setup at SS down to about
808 ps (1.24 GHz).

The release also shortens the README to the design, one picture, one target table with a column for
each database, build and test, the releases and the open items, and moves each release's detail here.
CI runs the steps of separate build folders side by side, on core counts that add up to the machine's
15 (``CI_CHAINS`` in the Makefile), and took 656 s from a clean clone with an empty ``HOME`` (r30).

Run r30 started from clean checkouts with empty build folders and an empty ``HOME``, placed where the
lock check finds the locked limits. ``make signoff``, ``make int16-signoff``, ``make eco1-signoff``,
``make int16-1g-signoff`` and ``make int16-1200mhz-signoff`` with ``--release`` gave SIGNOFF PASS for
all five, with the lock and the record compared and the own checks passing. The four earlier layouts
rebuilt byte for byte as release 1.4's commit builds them from an empty folder, and the 1.2 GHz grade
with all of r29's recorded figures. ``signoff/pending`` and ``tb/pending`` do not exist, so nothing is
open in any configuration's sign-off.

The same run found that a rebuild in a build folder that is not empty, after a change to the ECO
round's own inputs, ran the round at the parasitics of the layout that the last round had changed, and
gave a base DEF that differs from a clean build's. Commit ``0969beb``, after the release, makes the ECO
stage write the final files again from the routed database first; that leaves every clean build as it
was, and the rebuild then gave the clean build's DEF (r30).

Open at release 1.5
~~~~~~~~~~~~~~~~~~~

The items open at release 1.4 stay open, and these are added:

- The 1.2 GHz grade's hold at FF is +5.2 ps (r29).
- A third mutant survives in the 1.2 GHz grade: ``exponent_carry == 10'd0`` stuck at 0 in the element
  patch. The result path then writes the same signed zero, so no test can kill it (design review R22).
- The grade's floorplan check holds its netlist to 56% (56.24% in r29), where the INT16 revision's is
  held to 55%, because synthesis at 833 ps makes it larger.
- The flow's extraction read a crossbar write path 19 ps below sign-off's (r28). The SLVT swaps are
  judged on the flow's extraction, and no check compares the two extractions path by path.

Release 1.4
-----------

:Commit: ``9e3e1cb``
:Databases: base (r19), INT16 (r20) and INT16 ECO1 (r23) at 850 MHz, and the 1.0 GHz grade (r25)
:Record: `r26 <../runs/r26-release-1.4.rst>`_

Release 1.4 adds the 1.0 GHz grade of the INT16 revision (`1.0 GHz grade note <int16_1g_grade.rst>`_).
Its RTL is the frozen RTL with ``eco/int16.patch`` and ``eco/saturation.patch``, which is the RTL of
the INT16 ECO1 revision. It was laid out from synthesis with ``clk`` at 1.000 ns and ``lite_clk`` at
2.000 ns inside the INT16 revision's outline, pins, pin order and macro sites, and signed off by
``signoff/rsp_tile_int16_1g.toml`` against the locked 1.0 GHz limits. ``make int16-1g-signoff`` builds
it in ``build/int16_1g``. The constraints take the period from ``CLK_PERIOD_PS``, which only the
grade's build and sign-off configuration set, so the base, INT16 and INT16 ECO1 revisions stay 850 MHz
databases and rebuild as before.

The flow as it stood closed the grade in its first run, with only the periods changed. Run r25 gave
SIGNOFF PASS with setup +103.2 ps at SS and the own checks passing, and its record gives the worst
slack of each class of path at placement, global route and sign-off. No RTL patch, setting or physical
lever was needed, and no limit or budget was moved.

.. image:: images/layout_int16_1g.png
   :width: 360

The picture is the grade's routed layout (r25), drawn in the same way as the base layout of release
1.2.

=========================================  ==========================  ===================================
target                                     specification               1.0 GHz grade (r25)
=========================================  ==========================  ===================================
core clock, setup at SS, func              1.0 GHz (1.000 ns), at      +103.2 ps (TT +197.7, FF +217.4)
                                           least +20 ps
AXI4-Lite clock                            500 MHz, synchronous        met in the same run, crossings
                                                                       +136.8 ps or more
hold at SS and FF, both modes              at least 0                  +18.2 ps at SS, +4.5 ps at FF
scan shift, setup at SS                    100 MHz                     +395.7 ps
port budgets                               470, 1,180, 650 ps, and     met, every port class +104.6 ps or
                                           4.0 ns in shift, unchanged  more at sign-off's extraction
2,048-point FFT x elements (bench)         at most 84,000 cycles       20,084 x 4 = 80,336
read-to-write loop (schedule generator)    at most 20 cycles           19 (RTL unchanged)
die area (goal)                            at most 29,666 um2          29,665.94 um2
outline, pins, pin order                   the INT16 revision's        frozen check passes, 507 of 507
                                                                       location lines equal
power (workload, TT, estimate)             goal: at most 88.0 mW       77.73 mW (cells 18.00, SRAM Liberty
                                                                       7.96, SRAM at 2.353 mW each 51.77)
static IR drop, worst rail (estimate)      at most 3% per rail         0.70% (VDD, 4.87 mV)
SLVT share (own check)                     at most 35% of cells        13.0%
utilization (own check)                    against INT16's 54.75%      55.75%, and 62.77% as placed
                                                                       against 60.54%
cells at synthesis, and in the layout      about 50,000 and 54,000     35,990 and 43,590
clock skew, SRAM lead at FF (own check)    plan: 50 ps lead            ``clk`` 22.6 ps at SS, lead 50.8 to
                                                                       59.5 ps
spare cells (own check)                    plan: 1 to 2% of cells      the same 616 cells at r19's sites,
                                                                       none used
router, DRC and LVS                        clean                       0 markers, DRC and LVS pass
coverage                                   90% lines and branches      100% lines, 99.9% branches
mutants                                    26 of 30, 14 of 20          29 of 30, 19 of 20
=========================================  ==========================  ===================================

The release closed the grade's sign-off against every target above, its own checks, its hand-off
(``make int16-1g-views int16-1g-handoff``) and its placement, equivalence and early sign-off in CI.
The spare report of every revision now gives used and free spares apart. The INT16 ECO1 revision uses
90 gates and 9 flops and leaves 394 gates and 35 flops free (r26).

Run r26 started from clean checkouts with empty build folders and an empty ``HOME``, placed where the
lock check finds the locked limits. ``make signoff``, ``make int16-signoff``, ``make eco1-signoff`` and
``make int16-1g-signoff`` with ``--release`` gave SIGNOFF PASS for all four, with the lock and the
record compared and the own checks passing. The three 850 MHz layouts rebuilt byte for byte as in r19,
r20 and r23, and the grade's as in r25. ``signoff/pending`` and ``tb/pending`` do not exist, so nothing
is open in any configuration's sign-off.

The period margin report came after the release. Timed again at r25's sign-off parasitics (``make
int16-1g-report-period-margin``), the grade's layout meets setup at SS down to about 897 ps (1.115 GHz).
This is static timing of the same layout, not a sign-off at that period.

Open at release 1.4
~~~~~~~~~~~~~~~~~~~

- The linear kernels read and write their bank on alternate edges, so a complex multiply takes 2N + 10
  cycles and keeps the elements half busy. No target covers their rate.
- Two mutants of the drawn set survive in each revision, both equivalent at the ports (Top-level
  testbench, section Coverage and mutants).
  One is the address generator's write-direction latch loaded on every cycle. The other, since release
  1.1, is ``scan_en`` inverted at one sample bank's clock gate, which then passes every edge to a macro
  that ignores them. The SRAM wrapper's assertion sees the second, and the address generator's assertion
  sees the ``busy`` mutant, which is no longer in the draw, but sign-off's mutant runs leave assertions
  out. The block bench never raises ``scan_en``, so the assertion's scan branch runs only in the unit
  bench ``sram-scan-test``.
- An INT16 input beat whose second sample pair is held through a core reset would be written into a
  free group after the reset and overwritten before any read. No port shows it. Only the crossbar's
  assertion reports it, and sign-off's mutant runs leave that assertion out (Top-level testbench of
  the INT16 revision, section Not covered).
- The input ports' hold is met by buffers (866 in r19, 488 in r20), because their minimum outside delay
  is 0.
- The route stage still adds hold buffers that serve neither a port, a scan input nor an SRAM input
  (169 in r19, 229 in r20, against 563 and 321 in release 1.1, r16 and r17). The ECO round before
  sign-off adds hold buffers at sign-off's extraction (120 in r19, 312 in r20), most on endpoints that
  the flow met by under its 5 ps margin.
- The base revision's utilization is 51.98% (r19), 0.02 points under the bound of 52% that the own
  check holds, because synthesis mapped the element array into 599 more cells after the hold register
  gates.
- The INT16 ECO1 revision's setup margin at SS is +67.5 ps (r23) against the INT16 revision's +127.9 ps
  (r20). The spares near the converters were too few for the flag's logic, so most of it stands 20 to
  61 um from its terms, and its taps load the converters' own nets.
- The 1.0 GHz grade's hold at FF is +4.5 ps (r25), 2.6 ps under the INT16 revision's. Its period margin
  above comes from static timing at r25's sign-off parasitics, not from a sign-off at that period.

Release 1.3
-----------

:Commit: ``9cb666b``
:Databases: base (r19), INT16 (r20) and INT16 ECO1 (r23)
:Record: `r24 <../runs/r24-release-1.3.rst>`_

Release 1.3 adds the INT16 ECO1 revision. It adds IRQ_STATUS bit 4 (SATURATED), which is set when an
INT16 output beat with a clipped part is taken, together with IRQ_ENABLE bit 4 and CAPABILITY bit 17
(Interface document, section Saturation flag). The revision was specified, reviewed in rows R16 to R21
of the design review, and written as a patch in ``eco/`` with its tests. It is made in metal on the
INT16 layout of release 1.2 (r20). The patch connects 90 spare gates and 9 spare flops anew and moves
3 register pins (r23). The 243 nets whose pins changed are routed again (1,467 with those that the router
moved aside), and no cell is added, removed, resized or moved (`INT16 ECO1 change note
<eco1_change_note.rst>`_). ``scripts/eco1_patch.py`` writes the patch from the layout and checks it
against the RTL's next state, and ``make eco1-layout`` applies it.

Development run r23 gave SIGNOFF PASS against the resynthesized netlist with the record written,
setup +67.5 ps at SS, and the own checks passed. The table gives the revision's timing, cell and
power figures. Its shift setup, IR drop, SLVT share and location lines equal the INT16 revision's
(r20, r23), and record r23 gives no coverage, mutant or SRAM lead figure.

=========================================  ==========================  ===================================
target                                     specification               INT16 ECO1 (r23)
=========================================  ==========================  ===================================
core clock, setup at SS, func              850 MHz (1.176 ns)          +67.5 ps (TT +313.2, FF +346.5)
hold at SS and FF                          no violation                +22.4 ps at SS, +7.1 ps at FF
cells added, removed, resized, moved       none (goals)                0, 0, 0, 0, and 1,467 nets routed
                                                                       again
cells at synthesis, and in the layout      about 50,000 and 54,000     35,210 and 41,590
utilization (own check)                    near 55%                    54.80% of the resynthesized netlist
power (workload, TT, estimate)             goal: at most 75.0 mW       65.7 mW
=========================================  ==========================  ===================================

The setup margin fell from +127.9 ps to +67.5 ps because the spares near the converters were too few
for the flag's logic (see the open items of release 1.4).

Run r24 started from clean checkouts with empty build folders, placed where the lock check finds the
locked limits. ``make signoff``, ``make int16-signoff`` and ``make eco1-signoff`` with ``--release``
rebuilt the three layouts byte for byte as in r19, r20 and r23 and gave SIGNOFF PASS for each, with the
lock and the record compared and the own checks passing. ``signoff/pending`` and ``tb/pending`` do not
exist. ``make eco1-handoff`` gathers the ECO revision's hand-off, with the change note in place of the
INT16 revision's notes.

Release 1.2
-----------

:Commit: ``e99038a``
:Databases: base (r19) and INT16 (r20)
:Record: `r21 <../runs/r21-release-1.2.rst>`_

Release 1.2 is the tapeout database of both revisions. It makes these changes:

- 44 clusters of spare cells, at the same sites in both revisions, for a fix in metal after tapeout
  (Floorplan document, section Spare cells)
- ``scan_en`` timed in shift mode to every scan-enable and test-enable pin, in place of holding it by
  case analysis
- clock trees estimated with the kit's extraction rules, on which the global routes read each tree
  within 6 ps of the tree stage (r19, r20), where they read up to 38 ps later before (r16)
- a clock gate on each of the element array's 16 hold registers
- layout pictures drawn so that the floorplan shows

Both revisions take one ECO round at sign-off's extraction before sign-off. Development runs r19 (base)
and r20 (INT16) gave SIGNOFF PASS with the record renewed, and the own checks passed. ``make handoff``
and ``make int16-handoff`` gather what chip integration receives (`Integration notes
<integration.rst>`_).

The RTL is frozen at commit ``d6541d4``. Review finding R14 changed the core reset and the AXI4-Lite
readies (commit ``6220d65``), and review finding R15 gated the SRAM clocks (commit ``8f8aa76``). The
crossbar change (commit ``bdf2229``) keeps every output cycle as it was, and commit ``2aa1672`` gates
the element array's hold registers, for 0.4 mW (r19). The bench passes all its runs unchanged.

=========================================  ==========================  ===================================  ===================================
target                                     specification               base (r19)                           INT16 (r20)
=========================================  ==========================  ===================================  ===================================
core clock, setup at SS, func              850 MHz (1.176 ns)          +124.1 ps                            +127.9 ps
hold at SS and FF                          no violation                +23.2 ps at SS, +7.1 ps at FF        +22.4 ps at SS, +7.1 ps at FF
setup at TT and FF                         no violation                +316.8 ps, +352.1 ps                 +318.9 ps, +351.0 ps
AXI4-Lite clock                            425 MHz, synchronous        met in the same runs                 met in the same runs
scan shift, setup at SS                    100 MHz                     +513.6 ps                            +518.0 ps
scan enable in shift, setup SS, hold FF    4.0 ns budget               +4,726.7 ps, +30.8 ps                +5,147.8 ps, +39.8 ps
2,048-point FFT x elements (bench)         at most 84,000 cycles       20,084 x 4 = 80,336                  20,084 x 4 = 80,336
read-to-write loop (schedule generator)    at most 20 cycles           19                                   19
element count (schedule generator)         3 to 5 after trial          4 (the only count that qualifies)    4
cells at synthesis, and in the layout      about 50,000 and 54,000     33,972 and 40,006                    35,262 and 41,590
utilization (own check)                    51%, then near 55%          51.98% (5,155.3 um2 of cells)        54.75% (5,430.5 um2 of cells)
outline (goals)                            1.4:1, long edge south      core 198.774 x 141.75 um,            unchanged (frozen check, goals)
                                                                       die 203.094 x 146.07 um
pins and macros                            identical in both           recorded in ``flow/locations.txt``   507 of 507 lines equal
SLVT share (own check)                     at most 35% of cells        7.2%                                 13.0%
SRAM clock lead at FF (own check)          plan: 50 ps                 45.2 to 63.0 ps                      49.4 to 62.9 ps
spare cells (own check)                    plan: 1 to 2% of cells      528 and 88 tie cells, 24.6 um reach  the same 616 cells at r19's sites
static IR drop, worst rail (estimate)      at most 3% per rail         0.83% (VDD, 5.8 mV)                  0.59% (VSS, 4.1 mV)
router, DRC and LVS                        clean                       0 markers, DRC and LVS pass          0 markers, DRC and LVS pass
coverage                                   90% lines and branches      100% lines, 99.9% branches           100% lines, 99.9% branches
mutants                                    26 of 30, 14 of 20          29 of 30, 19 of 20                   29 of 30, 19 of 20
power (workload, TT, estimate)             goal: at most 75.0 mW       65.6 mW                              65.7 mW
=========================================  ==========================  ===================================  ===================================

Sign-off adds the specification's 2 mW for each SRAM macro to the macro's own Liberty power, rather
than using it in its place. Of the base revision's 65.6 mW in r19, 14.4 mW is standard cells, 7.2 mW the
SRAMs' Liberty power and 44.0 mW the specification's estimate for the 22 macros. The INT16 revision's
split in r20 is 14.5, 7.2 and 44.0 mW. ``make power-split`` takes these parts from sign-off's
``power/instances.tsv`` and also gives them by unit. The IR drop is judged at this current, and both
figures are estimates.

The base layout picture of the README is of r19. It colours the cells by unit and draws no wires:

======================  ===============================================================
colour                  cells
======================  ===============================================================
dark, labelled          the 22 SRAM macros, in nine columns under the north edge
green                   the element array, in the centre strip, the south band and the east channel
cyan                    the crossbar
blue                    the address generator
pink                    the twiddle unit
magenta                 the sample banks' multiplexers, in the pin channels
yellow                  stream in
orange                  stream out
red                     the register file, the AXI4-Lite slave and the sequencer
grey                    buffers, the clock tree and top-level logic
======================  ===============================================================

Run r21 started from clean checkouts with empty build folders, placed where the lock check finds the
locked limits. ``make signoff`` and ``make int16-signoff`` with ``--release`` rebuilt both layouts
byte for byte as in r19 and r20 and gave SIGNOFF PASS for each, with the lock and the record compared
and the own checks passing. ``signoff/pending`` and ``tb/pending`` do not exist. Releases 1.3 and 1.4
rebuilt these layouts byte for byte again (r24, r26).

Release 1.1
-----------

:Commit: ``d7ac1fc``
:Databases: base (r16) and INT16 (r17)
:Record: `r18 <../runs/r18-release-1.1.rst>`_

Release 1.1 gates each SRAM macro's clock with the registered chip enable that the macro samples
(review finding R15). The crossbar holds each bank's write data at zero without a write and gates its
read data registers. The workload power fell from 115.0 mW to 66.2 mW in the base revision (r16). The
figures below are those of r16 and r17, which run r18 reproduced from a clean checkout.

=========================================  ==========================  ======================  ======================
target                                     specification               base (r16)              INT16 (r17)
=========================================  ==========================  ======================  ======================
setup at SS, func                          850 MHz (1.176 ns)          +96.9 ps                +85.6 ps
hold at SS and FF, func                    no violation                +20.0 ps, +5.7 ps       +26.5 ps, +7.8 ps
setup at SS, shift                         100 MHz                     +487.1 ps               +528.1 ps
2,048-point FFT x elements (bench)         at most 84,000 cycles       80,336                  80,336
cells at synthesis, and in the layout      about 50,000 and 54,000     33,177 and 39,628       35,514 and 41,323
utilization (own check)                    51%, then near 55%          51.89%                  55.31%
SLVT share (own check)                     at most 35% of cells        7.4%                    2.9%
SRAM clock lead at FF (own check)          plan: 50 ps                 44.4 to 58.8 ps         47.5 to 56.8 ps
static IR drop, VDD and VSS (estimate)     at most 3% per rail         0.77%, 0.61%            0.49%, 0.99%
router, DRC and LVS                        clean                       0, pass, pass           0, pass, pass
coverage, lines and branches               90% lines and branches      100%, 99.86%            100%, 99.87%
mutants, all and control                   26 of 30, 14 of 20          29 of 30, 19 of 20      29 of 30, 19 of 20
power (workload, TT, estimate)             goal: at most 75.0 mW       66.2 mW                 66.3 mW
=========================================  ==========================  ======================  ======================

The saving is what the kit's typical SRAM view computes. It charges each macro's clock pin at every
edge that reaches it, so a production memory, whose power depends on its enable in its own way, would
give another figure. The INT16 revision adds 7.0% cells at synthesis over the base revision (r17
against r16), against the plan's 8%. Since this release the mutant with ``scan_en`` inverted at one
sample bank's clock gate survives (see the open items of release 1.4).

Run r18 rebuilt both layouts from a clean checkout, byte for byte as in r16 and r17, and gave SIGNOFF
PASS with the lock and the record compared. The commit is unchanged and was not rebuilt for releases
1.2 to 1.4.

Release 1.0
-----------

:Commit: ``188796f``
:Databases: base (r13) and INT16 (r14)
:Record: `r15 <../runs/r15-release-1.0.rst>`_

Release 1.0 is the first release of both revisions, made after review finding R14 changed the core reset
and the AXI4-Lite readies. The figures below are those of r13 and r14, which run r15 reproduced from a
clean checkout.

=========================================  ==========================  ======================  ======================
target                                     specification               base (r13)              INT16 (r14)
=========================================  ==========================  ======================  ======================
setup at SS, func                          850 MHz (1.176 ns)          +64.0 ps                +47.2 ps
hold at SS and FF, func                    no violation                +22.9 ps, +4.7 ps       +23.1 ps, +7.2 ps
setup at SS, shift                         100 MHz                     +512.2 ps               +516.6 ps
2,048-point FFT x elements (bench)         at most 84,000 cycles       80,336                  80,336
cells at synthesis, and in the layout      about 50,000 and 54,000     32,231 and 39,863       34,531 and 41,570
utilization (own check)                    51%, then near 55%          50.96%                  54.32%
SLVT share (own check)                     at most 35% of cells        5.9%                    4.8%
static IR drop, VDD and VSS (estimate)     at most 3% per rail         0.70%, 0.98%            0.54%, 1.08%
router, DRC and LVS                        clean                       0, pass, pass           0, pass, pass
coverage, lines and branches               90% lines and branches      100%, 99.86%            100%, 99.87%
mutants, all and control                   26 of 30, 14 of 20          30 of 30, 19 of 20      30 of 30, 19 of 20
power (workload, TT, estimate)             no goal yet                 115.0 mW                114.7 mW
=========================================  ==========================  ======================  ======================

The power goal of 75 mW was locked after this release, and release 1.0 does not meet it (r16).

The design came out at about two thirds of the planned size. The elements need 3,300 cells each, at
the first synthesis in CI (run ci1), rather than the 7,000 of the estimate. Four elements is the only
count whose schedule meets the 20-cycle loop and the throughput, so the planned size is corrected to
the measured count rather than padded. SRAM timing and power rest on typical-only views (derated 10%)
and on the specification's 2 mW per macro, so they are estimates.

In the clean checkout of r15 the lock check had nothing to compare, because the locked limits lie
outside the repository. The release bars were run again from a second clone placed where the lock
check finds them, and gave SIGNOFF PASS for both revisions with the lock compared. The commit is
unchanged and was not rebuilt for releases 1.2 to 1.4.

Make targets
------------

The targets below are those of the base revision. ``make int16-TARGET`` runs a target for the INT16
revision in ``build/int16``, ``make int16-1g-TARGET`` for the 1.0 GHz grade in ``build/int16_1g``, and
``make int16-1200mhz-TARGET`` for the 1.2 GHz grade in ``build/int16_1200mhz``.

=========================  ==============================================================
make target                what it does
=========================  ==============================================================
``ci``                     the CI steps of the README
``function``               sign-off checks lock, design, bench, mutants and coverage
``model-test``             model tests against float64 references
``schedule``               schedule tables, bank-conflict proof and element-count report
``cases``                  test vectors in ``tests/cases``
``fma32-test``             element unit bench
``sram-scan-test``         SRAM wrapper unit bench with ``scan_en`` high (``-bad``: on wrappers without test enable)
``synth``                  synthesis
``floorplan``              floorplan, macros, pins and power grid
``place``                  scan insertion and placement
``cts``, ``route``         clock trees, then global and detailed routing
``finish``, ``gds``        final database, netlist, SPEF and the merged GDS
``eco``                    an ECO round on the routed database at sign-off's parasitics
``views``                  hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
``signoff``                extraction, one ECO round, the whole sign-off, then the own checks
``own-checks``             scan shift, reset outputs, SLVT share, clock tree, locations, utilization, spares
``handoff``                the hand-off folder with its manifest, from the layout, views and sign-off run
``power-split``            the last sign-off run's power as cells, SRAM Liberty power and the 2 mW estimate, and by unit
``report-scan-enable``     worst slew over the scan enable tree in each mode, and its slack in shift mode
``report-hold-causes``     the tree stage's hold buffers by the endpoint each serves
``report-clock-arrivals``  each tree's clock arrival at the tree stage, on the global routes and finished
``equivalence``            equivalence of the placed netlist with the RTL
``ci-flow``                ``place``, then fails on a message that a constraint of either mode matches nothing, on an unconstrained endpoint, or in ``check-floorplan``
``early``                  early sign-off of the placed design
``check-floorplan``        utilization, keep-outs, pin sides, macro orientation, layers
``eco1-function``          the INT16 ECO1 revision's lock, design, bench, mutant and coverage checks
``eco1-synth``             the INT16 ECO1 revision's netlist, to which its metal change is compared
``fp32-to-int16-test``     unit bench of the INT16 ECO1 output converter against the model
``eco1-patch``             the INT16 ECO1 patch again from the INT16 layout (``eco/eco1_patch.tcl``)
``eco1-layout``            the patch on the INT16 final database, the touched nets routed again, final files
``eco1-signoff``           the INT16 ECO1 revision's sign-off, then its own checks and floorplan check
``eco1-change-note``       ``doc/eco1_change_note.rst`` from the patch, both layouts and both sign-off runs
``eco1-handoff``           the INT16 ECO1 revision's hand-off folder
``eco-signoff``            the same as ``signoff``
``int16-TARGET``           TARGET for the INT16 revision, in ``build/int16``
``int16-signoff``          the INT16 revision's ``signoff``, after the base layout
``int16-1g-TARGET``        TARGET for the 1.0 GHz grade, in ``build/int16_1g``, at a 1000 ps clk period
``int16-1g-signoff``       the grade's ``signoff``, after the INT16 layout
``int16-1g-own-checks``    the grade's own checks and the floorplan check on its final DEF
``int16-1g-path-classes``  worst setup slack by class of path and unit at placement, global route and sign-off
``report-period-margin``   the final layout timed at sign-off's parasitics at another period (``MARGIN_PERIOD_PS``)
``int16-1200mhz-TARGET``   TARGET for the 1.2 GHz grade, in ``build/int16_1200mhz``, at an 833 ps clk period
``int16-1200mhz-signoff``  the grade's ``signoff``, after the INT16 layout
``int16-1200mhz-fma32``    the element's unit bench on the grade's element, and the grade's element against the frozen one
=========================  ==============================================================

``make eco1-signoff`` needs the INT16 layout first (``make int16-layout`` or ``make int16-signoff``).

Folders
-------

``rtl/``
   Verilog, one module per file. ``rtl/models/`` holds behavioural models of the SRAM macros and the
   clock-gate cell for simulation only.
``tb/``
   the self-checking testbench, written from the specification.
``model/``
   the bit-exact reference model, the schedule generator and the vector generator.
``tests/``
   unit benches and vectors (``tests/cases/`` is generated).
``constraints/``
   SDC of the functional and scan-shift modes.
``flow/``, ``scripts/``
   the layout stages and the project's own checks.
``signoff/``
   the sign-off configuration and the locked limits.
``doc/``
   the specification and its notes.
``runs/``
   the table of runs and a record of each run that decided something.
``eco/``
   the INT16 revision and the INT16 ECO1 revision, with their patches to ``rtl/`` and ``tb/`` and their
   design descriptions, and the 1.0 GHz grade's design description.
``tools/``
   everything specific to the synthesis, layout, simulation and equivalence tools.
