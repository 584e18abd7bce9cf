Runs
====

Each run that decided something has a record beside this table. Timing is at the SS corner in the
functional mode, with 5% derates (10% on the SRAMs) and 35 ps of setup uncertainty, at 850 MHz but for
r25, which is at 1.0 GHz, and r27 to r29, which are at 1.2 GHz. Before the clock tree the clocks are ideal, so hold means little there. The overflow is that of a trial global route of the
placement, or of the real one from r04 on. From r04 on, WNS and hold are sign-off's, hold at the FF corner,
and DRC counts the router's markers.

=====================================  ==============  ==========  =====  ========  ===========  =======  ====================================
run                                    stage reached   WNS         TNS    hold      GR overflow  DRC      area
=====================================  ==============  ==========  =====  ========  ===========  =======  ====================================
`r01 <r01-power-grid.rst>`_            power grid      n/a         n/a    n/a       n/a          n/a      stand-in top, grid failed
`r02 <r02-first-placement.rst>`_       placement       +30.5 ps    0      +6.3 ps   0            not run  core 28,138 um2, 51.0% utilization
r03                                    placement       +72.7 ps    0      +9.7 ps   0            not run  core 28,168 um2, 51.0% utilization
`r04 <r04-stacked-macro-pins.rst>`_    detailed route  +43.8 ps    0      +7.3 ps   0            15       r03, macros stacked edge to edge
`r05 <r05-base-signoff.rst>`_          sign-off        +55.4 ps    0      +5.0 ps   0            0        core 28,176 um2, 39,473 cells placed
`r06 <r06-base-record.rst>`_           sign-off        +55.4 ps    0      +5.0 ps   0            0        SIGNOFF PASS, figures recorded
`r07 <r07-review-tests.rst>`_          sign-off        +55.4 ps    0      +5.0 ps   0            0        r06 layout, new tests, record compared
`r08 <r08-int16-first.rst>`_           sign-off        +48.0 ps    0      +6.1 ps   0            0        INT16, 54.35% utilization, 27 slew faults
`r09 <r09-int16-eco.rst>`_             sign-off        +48.0 ps    0      +7.0 ps   0            0        INT16 after one ECO round, 26 slew faults
`r10 <r10-int16-signoff.rst>`_         sign-off        +48.0 ps    0      +6.9 ps   0            0        INT16 SIGNOFF PASS, 42,625 cells
r11                                    sign-off        +48.0 ps    0      +6.9 ps   0            0        r10 layout again, ECO not repeated, PASS
r12                                    sign-off        +48.0 ps    0      +6.9 ps   0            0        r10 layout, INT16 reset traffic, PASS
`r13 <r13-base-closure.rst>`_          sign-off        +64.0 ps    0      +4.7 ps   0            0        base after R14, empty build, PASS
`r14 <r14-int16-closure.rst>`_         sign-off        +47.2 ps    0      +7.2 ps   0            0        INT16 after R14, 41,570 cells, PASS
`r15 <r15-release-1.0.rst>`_           release         +64.0 ps,   0      +4.7 ps,  0            0        both, clean checkout, --release PASS
                                                       +47.2 ps           +7.2 ps
`r16 <r16-base-power.rst>`_            sign-off        +96.9 ps    0      +5.7 ps   0            0        base, SRAM clocks gated, 66.2 mW, PASS
`r17 <r17-int16-power.rst>`_           sign-off        +85.6 ps    0      +7.8 ps   0            0        INT16, SRAM clocks gated, 66.3 mW, PASS
`r18 <r18-release-1.1.rst>`_           release         +96.9 ps,   0      +5.7 ps,  0            0        both, clean checkout, --release PASS
                                                       +85.6 ps           +7.8 ps
`r19 <r19-base-1.2.rst>`_              sign-off        +124.1 ps   0      +7.1 ps   0            0        base, spares, timed scan enable, PASS
`r20 <r20-int16-1.2.rst>`_             sign-off        +127.9 ps   0      +7.1 ps   0            0        INT16, spares at r19's sites, PASS
`r21 <r21-release-1.2.rst>`_           release         +124.1 ps,  0      +7.1 ps,  0            0        both, clean checkout, --release PASS
                                                       +127.9 ps          +7.1 ps
`r23 <r23-int16-eco1.rst>`_            sign-off        +67.5 ps    0      +7.1 ps   0            0        INT16 ECO1 in metal on r20, PASS
`r24 <r24-release-1.3.rst>`_           release         as r19,     0      as r19,   0            0        three, clean checkouts, --release PASS
                                                       r20, r23           r20, r23
`r25 <r25-int16-1g.rst>`_              sign-off        +103.2 ps   0      +4.5 ps   0            0        1.0 GHz grade, first layout, PASS
`r26 <r26-release-1.4.rst>`_           release         as r19,     0      as r19,   0            0        four, clean checkouts, --release PASS
                                                       r20, r23,          r20, r23
                                                       r25                r25
`r27 <r27-1200mhz-first.rst>`_         sign-off        +41.0 ps    0      +6.5 ps   0            0        1.2 GHz, PASS; 57.04% utilization
`r28 <r28-1200mhz-element.rst>`_       sign-off        +17.2 ps    0      +5.2 ps   0            0        element patch, SLVT 11.1%, PASS
`r29 <r29-1200mhz-signoff.rst>`_       sign-off        +30.7 ps    0      +5.2 ps   0            0        1.2 GHz grade, 56.24%, PASS
`r30 <r30-release-1.5.rst>`_           release         as r19,     0      as r19,   0            0        five, clean checkouts, --release PASS
                                                       r20, r23,          r20, r23
                                                       r25, r29           r25, r29
`r31 <r31-ci-unmatched.rst>`_          CI flow         not run     n/a    not run   not run      not run  SRAM query planted, CI flow fails
=====================================  ==============  ==========  =====  ========  ===========  =======  ====================================

r03 is the flow of r02 on the RTL as it stood after the address generator, crossbar and stream units were
revised (32,289 cells and 5,457 flops at synthesis, 35,919 placed). Its worst paths are still the sum and
leading-zero count of stage 3 and the significand product of stage 2 in ``fma32``. The tightest area of its
trial route (118%) lies in the south band below the centre strip, and 5.0% of the die is above 100%. The
placement picture is of this run.

r11 is ``make int16-signoff`` on commit ``f3fdcc9`` on the r10 layout. The ECO round, now run once for
each routed layout, was not repeated, and sign-off gave SIGNOFF PASS with the same figures as r10 and
the own checks passing. r12 is the same on commit ``105926b``, after the INT16
revision's reset runs began to alternate FP32 and INT16 transforms: SIGNOFF PASS, with the bench's 16
items and the own checks passing and the record unchanged.
