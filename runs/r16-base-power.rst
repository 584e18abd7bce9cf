r16: base revision with gated SRAM clocks
=========================================

Release 1.0 drew 115.0 mW on the workload (r13, r15), against the power goal of 75 mW that the locked
limits now hold. Its SRAM macros drew 50.4 mW of internal power, 2.29 mW each, because all 22 took the
ungated root clock and the typical view charges the clock pin at every edge, enabled or not (review
row R15). Each macro's clock now passes a clock gate of its own in the SRAM wrapper, enabled by the
registered chip enable that the macro samples. The crossbar holds each bank's write data at zero
without a write and gates its four read data registers. The clock tree builds the SRAM clocks into the
register tree, each scan chain is stitched again after the tree, and the route stage repairs setup
towards 50 ps on the global routes.

``make signoff SIGNOFF_ARGS=--record`` ran on the content of commit ``fa84737`` in a build folder of
its own, from synthesis to the own checks, 17 minutes for sign-off::

    PASS  rtl          7 of 7 items passed, 809 s
    PASS  mutants      2 of 2 items passed, 888 s
    PASS  power        4 of 4 items passed, 920 s
    PASS  clocks       16 of 16 items passed, 924 s
    PASS  ir           2 of 2 items passed, 983 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsp_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks passed: scan shift through 16 chains, the four-state reset outputs, SLVT at 7.4% of
39,628 cells, the clock tree (clk skew 30.3 ps at SS, every SRAM lead at least 44.4 ps at FF), 507 of
507 location lines and utilization at 51.89%. The lock was not compared in that folder; it passes in
the project (``signoff lock``).

Power
-----

The workload power at TT fell from 115.0 to 66.2 mW, under the goal of 75 mW. The saving is what the
kit's typical SRAM view computes: it charges the clock pin's internal power at every edge that reaches
the macro, and nothing at an idle edge once the gate holds it back. A production memory's power would
depend on its enable in its own way, so the figure would differ with the chip's own SRAMs. The 2 mW per
macro that sign-off adds is unchanged.

====================================  ===========  =========  ==========
part (mW, workload at TT)             r13          r16        change
====================================  ===========  =========  ==========
standard cells                        17.6         15.0       -2.6
SRAMs, Liberty                        53.4         7.2        -46.2
SRAMs, 22 x 2 mW added by sign-off    44.0         44.0       0
total                                 115.0        66.2       -48.8
====================================  ===========  =========  ==========

By unit, from ``make power-split``. Clock gates count with the clock tree, and repair cells with the
unit of the cells they drive.

=========================  ======  ======  ======================================================
unit (mW)                  r13     r16     cause of the change
=========================  ======  ======  ======================================================
elements                   8.25    8.32    placement; the element pipeline's gate is unchanged
crossbar                   4.61    2.05    write data held at zero without a write, read data
                                           registers gated
address generator          0.64    0.65
twiddle unit               0.28    0.28
streams                    0.34    0.32
sequencer and registers    0.41    0.41
clock tree                 3.05    2.93    22 more gates, fewer hold buffers on leaf nets
macros (Liberty)           53.37   7.19    clock gated by the enable
=========================  ======  ======  ======================================================

A layout of the SRAM gating alone (commit ``9dc2780``, no crossbar change, no scan restitch, checked
with ``--only power,electrical,slack,clocks``) drew 69.07 mW, with the crossbar at 4.67 mW. Against
it, the crossbar change saved 2.6 mW: the sample bank wrappers' data multiplexers fell from 1.05 to
0.16 mW, the read data registers and their new gates from 0.29 to 0.10 mW, and the rest is the buffer
tree that carried the element results to all 16 banks. In the workload each sample bank is enabled in
8.65% of the cycles, twiddle bank 0 in 39.9%, twiddle bank 1 in 2.8% and the coefficient banks in
none, which is what the macros' 4.19 mW of internal power now follows. Their leakage, 2.84 mW, is
unchanged.

A gate on each of the element array's 16 hold registers, estimated at 0.4 mW, was tried in one layout
and not kept. That layout's element trees read up to 100 ps later on the global routes than on the
tree's estimate, the route stage added 3,825 hold buffers and setup ended at +28.8 ps in the flow's
timing. The cause was not separated from the other changes of that run.

SRAM clock lead
---------------

The tree builder now builds each SRAM clock with a requested skew of -85 ps at SS and drops the
request afterwards (``flow/cts.tcl``). On the finished layout the own clock tree check gives, against
the mean clock of the ``clk`` registers that drive each macro's inputs:

=========================  ============  ============
macro                      SS (ps)       FF (ps)
=========================  ============  ============
coefficient banks 0 to 3   79.7 to 90.3  44.4 to 57.5
sample banks, group 0      79.5 to 92.8  47.4 to 58.8
sample banks, group 1      78.2 to 85.3  45.3 to 51.8
twiddle bank 0             82.9          46.8
twiddle bank 1             78.6          48.4
=========================  ============  ============

In release 1.0 each SRAM hung on the finished tree through one buffer, tapped from a net above the
registers that drive it. The tree stage's report gave 14 to 43 ps at FF, 51 ps on twiddle bank 1 and
-4.8 ps on twiddle bank 0. Twiddle bank 0's clock came from the leaf buffer ``clkbuf_leaf_4_clk``, 33 um from the SRAM's own
clock buffer, reached that buffer at 122.6 ps and the clock pin at 157.3 ps at FF, 4.8 ps after the
mean of its 74 driving registers (152.5 ps). No net of the finished tree ran near its clock pin early
enough, the other taps tried were later still, and the trim buffers can only delay. Building the SRAM clocks into the tree removes the long hookup, and every macro
now leads by 44.4 to 58.8 ps at FF against the planned 50 ps.

Hold buffers
------------

``make report-hold-causes`` counts the tree stage's hold buffers by the endpoint each serves. The
route stage's were counted the same way between the tree's database and the routed one. For r13 the
tree and route stages were run again from its placement with the release 1.0 scripts, which gave the
tree stage's database byte for byte and 3,375 hold buffers in all, the count in r13's power table.

====================  =============  =============  =================================================
cause                 r13 tree,      r16 tree,      remark
                      route          route
====================  =============  =============  =================================================
input ports           645, 414       616, 145       minimum outside delay 0, kept
scan inputs           749, 1,034     290, 254       chain order, cut by the restitch
SRAM inputs           20, 47         5, 21          SRAM clock lead
other                 25, 441        88, 563        element trees later on the global routes
total                 1,439, 1,936   999, 983       3,375 to 1,982
====================  =============  =============  =================================================

Stitched by location before the tree, about every second scan link changed leaf buffer, and the skew
across those links took a hold buffer on most of their scan inputs. After the tree each chain is
stitched again with the registers of one leaf together, nearest first, preferring a next leaf clocked
no later within 20 um more. The leaf changes fell from 2,636 to 669 and the chain keeps its registers,
so the chains stay balanced. The input port buffers stay: the ports' minimum outside delay is 0 and
their hold is met only by delay. In r13 the capture registers' lateness against the mean arrival,
which a tree could change, made up 18% of their hold misses, and the derates most of the rest. The
route stage's buffers on other endpoints come from the element trees, which
read later on the global routes than on the tree's estimate.

A first restitch moved the buffer in front of ``scan_out`` where it also served functional loads. The
workload then failed on the routed netlist (output beats of NaN) in sign-off's power check, and the
restitch now moves only the port's own buffer.

Figures
-------

==============================  ==================  ==================
figure                          r13 (``e2c3b17``)   r16 (``fa84737``)
==============================  ==================  ==================
setup, func, SS                 +64.0 ps            +96.9 ps
setup, func, TT and FF          +308.1, +350.0 ps   +318.3, +370.0 ps
hold, func, SS, TT and FF       +22.9, +12.7,       +20.0, +10.2,
                                +4.7 ps             +5.7 ps
setup, shift, SS, TT and FF     +512.2, +534.9,     +487.1, +516.3,
                                +547.0 ps           +531.3 ps
clk skew at SS (own check)      35.8 ps             30.3 ps
port register skew at SS        18.5 ps             16.8 ps
clock slew at TT                25.2 ps             30.0 ps
router violations               0                   0
static IR drop, VDD and VSS     0.70%, 0.98%        0.77%, 0.61%
power, workload at TT           115.0 mW            66.2 mW
cells, synthesis and layout     32,231, 39,863      33,177, 39,628
utilization (own check)         50.96%              51.89%
SLVT share (own check)          5.9%                7.4%
mutants, all and control        30 of 30, 19 of 20  29 of 30, 19 of 20
coverage, lines and branches    100%, 99.86%        100%, 99.86%
==============================  ==================  ==================

The worst setup path runs inside an element's multiplier, from stage 1 to stage 2. The worst IR drop
moved to VDD. The new surviving mutant, ``scan_en`` inverted at one sample bank's gate, passes every
edge to that macro and changes nothing at the ports; the wrapper's assertion sees it, but sign-off's
mutant runs leave assertions out (``tb/README.rst``).
