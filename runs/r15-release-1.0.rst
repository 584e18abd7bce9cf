r15: release 1.0, both revisions from a clean checkout
======================================================

Release 1.0 is commit ``188796f``. A fresh clone of it, with ``build`` linked to an empty folder
outside the checkout and an empty ``HOME``, ran these steps in order on 8 threads:

=======================================================  =======  ==========
step                                                     exit     time
=======================================================  =======  ==========
``make signoff``                                         0        1,224 s
``make int16-signoff``                                   0        1,679 s
``signoff run signoff/rsp_tile.toml --release``          0        829 s
``signoff run signoff/rsp_tile_int16.toml --release``    0        1,054 s
``make views handoff power-split``                       0        55 s
``make int16-views int16-handoff int16-power-split``     0        53 s
=======================================================  =======  ==========

``make signoff`` and ``make int16-signoff`` each gave SIGNOFF PASS with the record check comparing
every figure with ``runs/signoff.csv`` (18 items each, all equal to the reference that r13 and r14
wrote), and the own checks passed. Both layouts came out byte for byte as in r13 and r14 (their final
DEF files compared equal). The release runs gave::

    SIGNOFF PASS rsp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_tile_int16: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

In the clean checkout the lock check had nothing to compare, because the locked limits it compares
with lie outside the repository and are found only from the main working copy's place. The release
bars were therefore run once more on the same build folder from a second clone of the same commit,
placed where the lock check finds them (1,028 s and 986 s). Both hand-off targets then ran again in
the first clone to take the parasitics of these runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 479 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` does not exist: nothing is open in either revision.

Figures
-------

Every figure equals r13 (base) and r14 (INT16), whose records give the before-and-after tables.

=============================================  ======================  ======================
figure                                         base                    INT16
=============================================  ======================  ======================
setup at SS, func                              +64.0 ps                +47.2 ps
hold at SS and FF, func                        +22.9 ps, +4.7 ps       +23.1 ps, +7.2 ps
setup at SS, shift                             +512.2 ps               +516.6 ps
2,048-point FFT x elements                     80,336 cycles           80,336 cycles
cells at synthesis, in the layout              32,231, 39,863          34,531, 41,570
utilization (own check)                        50.96%                  54.32%
SLVT share (own check)                         5.9%                    4.8%
clk skew at SS (own check), port skew          35.8 ps, 18.5 ps        34.4 ps, 20.7 ps
router violations, DRC, LVS                    0, pass, pass           0, pass, pass
static IR drop, VDD and VSS (estimate)         0.70%, 0.98%            0.54%, 1.08%
power, workload at TT (estimate)               115.0 mW                114.7 mW
  standard cells                               17.6 mW                 17.3 mW
  SRAMs, Liberty models                        53.4 mW                 53.4 mW
  SRAMs, 22 x 2 mW added by sign-off           44.0 mW                 44.0 mW
coverage, lines and branches                   100%, 99.86%            100%, 99.87%
mutants, all and control                       30 of 30, 19 of 20      30 of 30, 19 of 20
pins and macros against the base record        507 lines recorded      507 of 507 lines equal
=============================================  ======================  ======================

Hand-off
--------

``make handoff`` and ``make int16-handoff`` gathered ``build/handoff`` (16 files) and
``build/int16/handoff`` (17 files, the change note among them), each with ``MANIFEST.rst`` naming
commit ``188796f`` (clean) and the release run with the lock compared, which it took its parasitics
from (SIGNOFF PASS at 12:29:30 and 12:45:57 UTC). The manifests list:

==============================================  ==========================================================
file                                            content
==============================================  ==========================================================
``rsp_tile.odb``, ``rsp_tile.def``              routed database and its DEF
``rsp_tile.gds``                                GDS, the SRAMs as empty cells
``rsp_tile.v``                                  final netlist, scan chains stitched
``rsp_tile.lef``                                abstract
``rsp_tile_ss/tt/ff.lib``                       port timing at SS, TT and FF
``rsp_tile_SS/TT/FF.spef``                      sign-off's extraction
``func.sdc``, ``shift.sdc``                     constraints as signed off
``rsp_tile_func.sdc``, ``rsp_tile_shift.sdc``   the same, written on the built clock tree
``pin_order.tcl``                               pin order of both edges
``int16_revision.rst``                          INT16 only: what the drop moved
==============================================  ==========================================================

Not checked here
----------------

The release bars do not count an extra bench, and none is configured. Nothing was waived.
