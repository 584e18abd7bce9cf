r10: INT16 revision signed off
==============================

``make int16-signoff`` ran the whole chain from the revision's placement on, because a touched
input had made the placement out of date: placement, clock tree, routing and finish (the same layout
as r08, final setup +40.8 ps at SS in the flow's own report), sign-off's extraction of it
(``--only parasitics``, 318 s), one ECO round at those parasitics with ``scan_en`` freed for the slew
repair, then the whole sign-off and the own checks.

The ECO's slew repair found 14 nets, four more than in r09 now that the scan enable's leaves were
seen, resized 12 cells and added 18 buffers. Its hold repair resized 14 cells and added 180 buffers
towards the hold margin. 198 cells were added and 36 nets routed again, with 0 violations after
detailed routing.

Sign-off gave SIGNOFF PASS with 30 checks passed, and its record check found every figure within
the tolerance of the r08 reference::

    PASS  electrical   13 of 13 items passed, 297 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  frozen       3 of 3 items passed, 349 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_fft2048_cycles=20084 bench_elements=4 synth_cells=34584 die_area_um2=29666 core_area_um2=28176 cell_area_um2=6183.3 wire_length_um=6.2171e+05 power_mw=115.12 period_ns=1.176 setup_slack_ns=0.047986 hold_slack_ns=0.006933 timed_endpoints=27074 exceptions=6 excepted_endpoints=8 max_delays_ns=0.588 fft2048_element_cycles=80336
    SIGNOFF PASS rsp_tile_int16: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst slew is now 284 ps at SS (limit 320 ps), on an element register's scan enable. The own
checks passed on the same layout: scan shift through 16 chains, the four-state reset outputs, SLVT at
6.0% of 42,625 cells, the clock tree (clk skew 50.0 ps at SS, limit 60 ps) and the location record
(507 lines equal to the base revision's).

==========  ========  ==========  ==========
mode        corner    setup       hold
==========  ========  ==========  ==========
func        SS        +48.0 ps    +23.0 ps
func        TT        +349.2 ps   +11.4 ps
func        FF        +419.1 ps   +6.9 ps
shift       SS        +543.6 ps   +23.0 ps
shift       TT        +555.9 ps   +11.4 ps
shift       FF        +561.6 ps   +6.9 ps
==========  ========  ==========  ==========

Static IR drop is 0.88% on VSS and 0.61% on VDD, and power on the workload 115.1 mW at TT, both
estimates. Sign-off takes each SRAM at its Liberty power plus the specification's 2 mW, so 44 mW of
the SRAMs' 97.4 mW is that estimate and the rest comes from the SRAM Liberty models (the split of
r14 in ``power/instances.tsv``). The chain took about an hour on 8 threads,
14 minutes of it the whole sign-off.
