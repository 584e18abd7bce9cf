r13: base revision rebuilt after the core reset change
======================================================

Two changes made the base layout out of date. Review finding R14 changed the RTL after the freeze
(commit ``6220d65``): the core reset passes two more ``clk`` registers, and the AXI4-Lite readies
close on the reset request a ``lite_clk`` cycle before the register file is reset. The route stage
now frees ``scan_en`` in both modes for its electrical repair and repairs the shift mode as well
(commit ``04224bc``), where it had repaired slew with the scan enable held by case analysis. The
address generator also gained an assertion (commit ``d5ea61c``), which synthesis leaves out: the
netlist with it is byte-identical to the one without.

``make signoff SIGNOFF_ARGS=--record`` ran on commit ``e2c3b17`` from an empty build folder: the
whole flow from synthesis on 8 threads, then sign-off and the own checks, 18 minutes in all. Sign-off gave SIGNOFF PASS, and wrote the new reference figures to
``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 101 s
    PASS  electrical   13 of 13 items passed, 260 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  mutants      2 of 2 items passed, 739 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals now include the die area of the locked limits (29,665.9 um2 against at most 29,666). The
own checks passed on the same layout: scan shift through 16 chains, the four-state reset outputs,
SLVT at 5.9% of 39,863 cells, the clock tree (clk skew 35.8 ps at SS, limit 60 ps), the location
record (507 lines equal) and utilization (50.96%, bounds 50 to 52%).

The two new ``clk`` registers move no figure beyond the usual spread of a new placement. The
synthesized netlist has 33 cells fewer (32,231), the layout 390 cells more (39,863), and setup at SS
rose by 8.6 ps. Its worst path runs from an element's stage 2 addend to its stage 3 leading-zero
count.

==============================  ==================  ==================
figure                          r07 (``ae019b1``)   r13 (``e2c3b17``)
==============================  ==================  ==================
setup, func, SS                 +55.4 ps            +64.0 ps
setup, func, TT and FF          +285.9, +346.4 ps   +308.1, +350.0 ps
hold, func, SS                  +20.4 ps            +22.9 ps
hold, func, FF                  +5.0 ps             +4.7 ps
setup, shift, SS                +538.6 ps           +512.2 ps
clk skew at SS (own check)      31.1 ps             35.8 ps
port register skew at SS        17.5 ps             18.5 ps
clock slew at TT                24.7 ps             25.2 ps
router violations               0                   0
static IR drop, worst rail      0.71%               0.98% (VSS, 6.9 mV)
power, workload at TT           114.6 mW            115.0 mW
cells, synthesis and layout     32,264, 39,473      32,231, 39,863
cell area                       5,775.0 um2         5,818.6 um2
wire length                     581,192 um          588,711 um
mutants, all and control        30 of 30, 18 of 20  30 of 30, 19 of 20
==============================  ==================  ==================

The worst IR drop moved to the VSS rail at the ``clk`` tree's root buffer in the middle of the die
(VDD 0.70%). Both rails stay far inside the 3% limit.

Power and IR drop as computed
-----------------------------

Sign-off adds the specification's 2 mW for each SRAM macro to the macro's own Liberty power. ``make
power-split`` takes the parts from the run's ``power/instances.tsv``:

=================================================  ==========
part of the workload power at TT                   r13
=================================================  ==========
standard cells                                     17.6 mW
SRAM macros, from their Liberty models             53.4 mW
SRAM macros, 2 mW each added by sign-off (22)      44.0 mW
total                                              115.0 mW
=================================================  ==========

The SRAM power of 97.4 mW is therefore 44 mW of the specification's estimate and 53.4 mW of the
typical-only Liberty model, and the IR drop is judged at this higher current. Both figures are
estimates.

Scan enable slew at the route stage
-----------------------------------

Sign-off's electrical check was run alone (``--only electrical``) on the layout of the old route
stage, built from commit ``e94b6bc``, and the whole sign-off on the new one. ``make
report-scan-enable`` gives the worst slew over the scan enable tree at sign-off's SS extraction.
Neither layout had an ECO round.

=====================================  ====================  ====================
at the route stage                     before (``e94b6bc``)  after (r13)
=====================================  ====================  ====================
sign-off slew faults, shift mode       0 at SS, TT and FF    0 at SS, TT and FF
sign-off slew faults, func mode        0 at SS, TT and FF    0 at SS, TT and FF
worst slew, shift and func, SS         250.8 ps              274.6 ps
scan enable tree                       150 nets, 90.7 ps     157 nets, 66.3 ps
route stage's own count, each mode     not reported          0 slew, 0 capacitance, 0 fanout
=====================================  ====================  ====================

The base layout had no slew fault on the scan enable before the change either. The route stage's
repair now reaches the tree: 7 more nets, and its worst pin 24 ps faster. Its repair in the shift
mode found nothing left after the one in the functional mode.

R14
---

The bench's new rule for the AXI4-Lite readies failed on the frozen RTL (commit ``e94b6bc``) in both
``lite_clk`` phases. With the bench as committed, the first failure is the response check, because the
frozen core reset ends two cycles before the specified one::

    AXI4-Lite response given while the core was in reset          (reset_core, phase 0, cycle 1980)

With that check taken out of a copy of the bench, the rule itself fails::

    AXI4-Lite handshake in a lite_clk cycle with the core in reset: awvalid/awready 01
      wvalid/wready 01 arvalid/arready 11                          (phase 0, cycle 6422; phase 1, 6421)

and with the short-reset sweep alone, on the first one-cycle reset, which the frozen front end never
sees (cycle 230 in phase 0, 229 in phase 1). On commit ``6220d65`` and later, ``reset_core`` passes in
both phases, with the readies' return judged after 209 of its 288 core resets. Sign-off's bench check
ran both phases in this run.

Not checked here
----------------

The ECO stage did not run, as sign-off found nothing for it. The release bars (``--release``) were
not run.
