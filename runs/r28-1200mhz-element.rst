r28: the 1.2 GHz grade with the element patch, and SLVT cells swapped back in the ECO round
=============================================================================================

Run r27 closed timing with the flow as it stood, but its netlist filled 57.04% of the free core, over
the own check's bound of 57%, and SLVT took 34.8% of the cells. This run adds the grade's first RTL
patch and a swap of SLVT cells back to LVT in the ECO round.

Element patch
-------------

Synthesis at 833 ps gave 127.7 um2 more than at 1.0 ns, 95 um2 of it in the four elements. Two
structures in the element's RTL were larger than the function needs, and ``eco/int16_1200mhz_fma32.patch``
(commit ``10588fc``) removes them without changing the latency or the result:

* The addend was aligned in a 152-bit field of which 74 bits were kept, and the sticky bit was the OR
  of the other 78. Now only the top 74 bits are shifted, and the sticky bit comes from the significand
  under a mask of its lowest (shift - 50) bits.
* Stage 3 formed the sum, the difference and the reverse difference in three 75-bit adders. The addend
  is now registered inverted for a subtraction, so one adder gives the sum or the difference and a
  second gives the reverse difference.
* Stage 4 forms both exponents and their range checks beside the normalizing shift and chooses by the
  rounding carry, and takes the cancellation from the leading zero count.

Synthesis then gave 36,679 cells and 23,046.5 um2 against 37,568 and 23,125.2 (r27). The four elements
took 2,111.0 um2 against 2,186.3. The rest moved by a few um2 each way, as any change of the RTL draws the
cells anew. The netlist fills 56.24% of the free core. The read-to-write loop stays at 19 cycles, since
no stage was added.

Checks of the patch: the element vectors (21,776 cases, both simulators), the comparison bench against
the frozen element (``make int16-1200mhz-fma32``, 20,000,000 random and 50 directed cases, no
difference), and sign-off's bench, coverage and mutants on the grade's RTL (``make
int16-1200mhz-function``: lines 100%, branches 99.9%). The design review's row R22
records the review of the patch. A copy of the patch with the sticky borrow's carry-in taken without
the sticky bit gave 988 differences in the comparison bench, and one with the mask one bit short gave
1,083 after its directed cases were added; the review's four single changes that passed the random
cases are killed by those directed cases.

Sign-off's mutant check passed with 28 of 30 killed (control 19 of 20) and three survivors. Two are the INT16 revision's (18 and 108). The
third, ``exponent_carry == 10'd0`` stuck at 0 in ``underflow_carry``, cannot change the result: the
result path then writes the same signed zero, as the review's proof found.

From placement to routing
-------------------------

The flow ran as in r27 up to the ECO round (``make int16-1200mhz-layout`` on ``10588fc``, 1,282 s).

===========================  =========  =========  ==========  ==========
class                        place r27  place r28  global r27  global r28
===========================  =========  =========  ==========  ==========
SRAM inputs                     +126.8     +108.1        +6.6       +14.1
crossbar                         +49.5      +50.8       +15.3       +27.2
converter                        +73.7      +85.7       +41.9       +36.0
FMA stage 1 (worst element)      +56.2      +64.4       +37.4       +10.2
FMA stage 2 (worst element)      +36.2      +15.0       +29.6       +28.2
FMA stage 3 (worst element)      +35.3      +49.2       +21.7       +29.0
FMA stage 4 (worst element)      +45.2      +41.0       +20.8       +22.0
``m_axis_tready`` input          +64.3      +63.6       +23.1       +41.0
``s_axis`` inputs                +73.9      +56.6       +21.9       +35.2
``m_axis`` outputs               +56.8      +52.7       +18.0       +10.3
``irq`` output                   +60.7      +49.9       +27.9       +10.9
``u_addr_gen``                   +63.3      +65.8       +27.9       +56.9
``u_stream_out``                 +94.4      +80.3       +51.5       +44.0
===========================  =========  =========  ==========  ==========

Every class was positive on the global routes before repair, as in r27. The repairs changed the Vt of
12,192 cells at placement, 12,139 on the trees and 4,067 on the global routes, and the detailed route
held 16,729 SLVT cells of 43,924, 38.1%, over the specification's 35%.

The route stage's power recovery (``repair_timing -recover_power 100`` after its setup repair) was
tried on a copy of the route stage: it changed no cell, and was dropped.

SLVT back to LVT
----------------

The ECO round (``flow/vt_recovery.tcl``, commit ``6c71033``; this run had its first form) swaps SLVT
cells for their LVT twins, which have the same footprint and pins, from the most slack down, in
batches of 500, and takes back the cells of a batch whose paths fall under the grade's margin of
30 ps. No wire changes. It swapped 11,848 cells, and SLVT fell to 4,882 of 44,016 cells, 11.1%.

In this run the swaps were judged on sign-off's parasitics of the layout before the round, which it
read at the start. The round's own routing (24 nets, 2 slew buffers and 90 hold buffers) is not in
them::

    eco: 92 cells added, 24 nets routed again
    eco: 11848 SLVT cells swapped for LVT, setup held at 30.0 ps

The flow's own extraction of the final layout then read -1.7 ps, on the path from
``u_bank_xbar.load_beat[92]`` through three long-wire buffers to ``wd_in[28]`` of a sample bank, and
sign-off read +17.2 ps there:

=================================================  ==========  =========
point                                              setup SS    hold FF
=================================================  ==========  =========
global route, before repair                        +10.2 ps    +3.7 ps
global route, after repair                         +31.3 ps    +4.9 ps
sign-off's extraction, before the ECO round        +27.7 ps    +4.8 ps
ECO round, its view after the swaps                +30.1 ps    +5.1 ps
ECO round, then the flow's extraction              -1.7 ps     +5.1 ps
sign-off                                           +17.2 ps    +5.2 ps
=================================================  ==========  =========

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 431 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +17.2 ps at SS (TT +80.7, FF +93.0), hold +22.7 ps at SS and +5.2 ps at FF, power 93.53 mW, IR
drop 0.89% (6.26 mV). SIGNOFF PASS, but setup at SS is under the grade's target of +20 ps. The figures
were written to ``runs/signoff.csv`` and taken out again.

The own checks passed: scan shift through 16 chains, the reset outputs, SLVT 11.1%, the clock tree
(``clk`` skew 18.4 ps at SS and 19.1 ps at FF, SRAM lead 46.0 to 62.3 ps at FF), 507 of 507 location
lines, utilization 56.24%, the spares, and the floorplan check at the grade's 56%. The first run of the
own checks after sign-off rebuilt the floorplan to placement, because the grade's settings file had been
edited (a comment) after the layout; the rebuilt placement was byte for byte the run's own, it was
stopped at the clock trees, and the checks ran again on the run's final layout.

Fix
---

The swaps are judged on the flow's own extraction of the routed layout, taken after the ECO round's
routing, which reads this path lower than sign-off does. Run r29.
