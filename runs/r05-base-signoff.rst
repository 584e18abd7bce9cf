r05: base layout, first whole sign-off
======================================

The frozen RTL (commit ``d6541d4``, with the response code and output last given a known reset
value) went from synthesis to GDS with ``make finish`` in 7 minutes on 8 threads, on the gap
floorplan of r04, and then through ``signoff run signoff/rsp_tile.toml`` (28 minutes, 6 cores,
about 17 GB in use at the busiest point read). Every check passed but ``record``, which needs ``runs/signoff.csv``; that file is
written by the next run (r06). The verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 271 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  crossings    3 of 3 items passed, 419 s
    PASS  electrical   13 of 13 items passed, 598 s
    PASS  parasitics   3 of 3 items passed, 603 s
    PASS  corners      11 of 11 items passed, 604 s
    PASS  slack        36 of 36 items passed, 605 s
    PASS  coverage     8 of 8 items passed, 915 s
    PASS  routing      6 of 6 items passed, 1048 s
    PASS  macros       11 of 11 items passed, 1228 s
    PASS  bench        16 of 16 items passed, 1232 s
    PASS  rtl          7 of 7 items passed, 1263 s
    PASS  power        4 of 4 items passed, 1340 s
    PASS  gatesim      24 of 24 items passed, 1402 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  exceptions   3 of 3 items passed, 1533 s
    PASS  constrained  19 of 19 items passed, 1533 s
    PASS  clocks       16 of 16 items passed, 1533 s
    PASS  sdc          21 of 21 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 1545 s
    PASS  mutants      2 of 2 items passed, 1666 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rsp_tile: run once with --record, and commit it
    figures: bench_fft2048_cycles=20084 bench_elements=4 synth_cells=32264 die_area_um2=29666 core_area_um2=28176 cell_area_um2=5775 wire_length_um=5.8119e+05 power_mw=114.64 period_ns=1.176 setup_slack_ns=0.055417 hold_slack_ns=0.004951 timed_endpoints=25964 exceptions=6 excepted_endpoints=8 max_delays_ns=0.588 fft2048_element_cycles=80336

================================  ====================  ================================
figure                            value                 source
================================  ====================  ================================
setup slack, func, SS             +55.4 ps              sign-off slack
hold slack, func, FF              +5.0 ps               sign-off slack
hold slack, func, SS              +20.4 ps              sign-off slack
setup slack, shift, SS            +538.6 ps             sign-off slack
clock latency, skew               258 ps, 34 ps         sign-off clocks
port skew, clock slew at TT       17.5 ps, 24.7 ps      sign-off clocks
router violations                 0                     sign-off routing
wire length                       581,190 um            sign-off routing
power, workload at TT             114.6 mW              sign-off power (97.4 mW SRAMs)
static IR drop                    0.71% (4.9 mV)        sign-off ir
cells synthesized, placed         32,264, 39,473        sign-off size, placement
cell area                         5,775 um2             sign-off placement
core, die                         198.774 x 141.75 um,  sign-off placement
                                  203.094 x 146.07 um
setup at SS, flow's extraction    +43.7 ps              ``final_slack.rpt``
hold at FF, flow's extraction     -1.0 ps               ``final_slack.rpt``
================================  ====================  ================================

The flow's own extraction reads FF hold 6 ps worse than sign-off's, so the ECO stage, which times at
sign-off's SPEF, was not needed for this layout. The IR drop feeds the grid over all of the block's M9
supply pins. At a chip top the bumps or pads feed it instead, and the chip's share of the 3% budget
must be added to this figure (see the integration notes). SRAM timing rests on the typical-only
views with a 10% derate, and SRAM power on their Liberty power plus the specification's 2 mW per
macro, which sign-off adds to it: of the 97.4 mW, 44 mW is that estimate and the rest comes from the
SRAM Liberty models (the split is taken from ``power/instances.tsv`` in r13, whose SRAM figure is the
same). Both are estimates, and the IR drop is judged at the higher current.

The project's own checks (``make own-checks``) passed on the same layout::

    scan shift: PASS, 16 chains at 100 MHz
    reset outputs: PASS, irq m_axis_tlast m_axis_tvalid s_axil_arready s_axil_awready s_axil_bresp
      s_axil_bvalid s_axil_rresp s_axil_rvalid s_axil_wready s_axis_tready known from reset on
    vt share: 39473 cells, LVT 38286, SLVT 1187 (3.0%), other 0
    clock     scene     registers    first     last     mean    skew
    clk       func_ss       5357    222.8    253.9    236.0    31.1
    clk       func_ff       5357    133.6    161.2    145.1    27.6
    lite_clk  func_ss        100    257.8    262.5    258.9     4.7
    lite_clk  func_ff        100    157.6    159.8    159.0     2.2
    locations: PASS, 507 lines equal the record

Not checked by any run: flat timing across a hierarchy, since the tile is one flat block.
