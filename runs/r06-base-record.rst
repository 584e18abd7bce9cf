r06: base layout, recording sign-off
====================================

The layout of commit ``ae019b1`` (the frozen RTL with the outline fixed as a setting, rebuilt
identically to r05) went through ``signoff run signoff/rsp_tile.toml --record`` (28 minutes on 6
cores). The run wrote the 16 main figures to ``runs/signoff.csv`` and gave SIGNOFF PASS. Its
``record`` check was not applicable, because the run wrote the reference rather than comparing with
it. Later runs compare their figures with this file. The verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  crossings    3 of 3 items passed, 188 s
    PASS  lvs          7 of 7 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  macros       11 of 11 items passed, 538 s
    PASS  coverage     8 of 8 items passed, 679 s
    PASS  electrical   13 of 13 items passed, 710 s
    PASS  parasitics   3 of 3 items passed, 712 s
    PASS  slack        36 of 36 items passed, 714 s
    PASS  corners      11 of 11 items passed, 714 s
    PASS  rtl          7 of 7 items passed, 909 s
    PASS  bench        16 of 16 items passed, 916 s
    PASS  routing      6 of 6 items passed, 989 s
    PASS  power        4 of 4 items passed, 1245 s
    PASS  ir           2 of 2 items passed, 1455 s
    PASS  exceptions   3 of 3 items passed, 1455 s
    PASS  clocks       16 of 16 items passed, 1456 s
    PASS  constrained  19 of 19 items passed, 1456 s
    PASS  sdc          21 of 21 items passed, 1456 s
    PASS  gatesim      24 of 24 items passed, 1492 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  mutants      2 of 2 items passed, 1676 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_fft2048_cycles=20084 bench_elements=4 synth_cells=32264 die_area_um2=29666 core_area_um2=28176 cell_area_um2=5775 wire_length_um=5.8119e+05 power_mw=114.64 period_ns=1.176 setup_slack_ns=0.055417 hold_slack_ns=0.004951 timed_endpoints=25964 exceptions=6 excepted_endpoints=8 max_delays_ns=0.588 fft2048_element_cycles=80336
    SIGNOFF PASS rsp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    
    real	28m7.801s
    user	166m40.012s
    sys	3m38.131s

======  ========  ==========  ==========
mode    corner    setup       hold
======  ========  ==========  ==========
func    SS        +55.4 ps    +20.4 ps
func    TT        +285.9 ps   +9.9 ps
func    FF        +346.4 ps   +5.0 ps
shift   SS        +538.6 ps   +20.4 ps
shift   TT        +554.0 ps   +9.9 ps
shift   FF        +559.3 ps   +5.0 ps
======  ========  ==========  ==========

Coverage reached 100% of lines and 99.9% of branches, and the benches caught 100% of the 30 drawn
mutants and 90% of the 20 in control logic. The other figures equal r05's.
