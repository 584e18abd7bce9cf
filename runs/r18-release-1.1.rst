r18: release 1.1, both revisions from a clean checkout
======================================================

Release 1.1 is commit ``d7ac1fc``. A fresh clone of it, placed beside the locked limits so that the
lock check compares them, with ``build`` linked to an empty folder outside the checkout and an empty
``HOME``, ran these steps on 8 threads. The INT16 revision's flow started once the base layout was
finished, beside the base revision's sign-off, and each release run beside the other revision's run:

=======================================================  =======  ==========
step                                                     exit     time
=======================================================  =======  ==========
``make signoff``                                         0        1,623 s
``make int16-signoff``                                   0        2,978 s
``signoff run signoff/rsp_tile.toml --release``          0        1,579 s
``signoff run signoff/rsp_tile_int16.toml --release``    0        1,260 s
``make views handoff power-split``                       0        30 s
``make int16-views int16-handoff int16-power-split``     0        33 s
=======================================================  =======  ==========

``make signoff`` and ``make int16-signoff`` each gave SIGNOFF PASS with the lock compared and the
record check comparing every figure with ``runs/signoff.csv`` (18 items each, all equal to the
reference that r16 and r17 wrote), and the own checks passed. Both layouts came out byte for byte as
in r16 and r17 (their final DEF files compared equal)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 502 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile_int16: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs gave::

    SIGNOFF PASS rsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_tile_int16: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 13 goals of the INT16 revision include the locked power goal, which the base revision's 3 goals
hold too.

``signoff/pending`` and ``tb/pending`` do not exist: nothing is open in either revision.

Figures
-------

Every figure equals r16 (base) and r17 (INT16), whose records give the before-and-after tables against
release 1.0.

=============================================  ======================  ======================
figure                                         base                    INT16
=============================================  ======================  ======================
setup at SS, func                              +96.9 ps                +85.6 ps
hold at SS and FF, func                        +20.0 ps, +5.7 ps       +26.5 ps, +7.8 ps
setup at SS, shift                             +487.1 ps               +528.1 ps
2,048-point FFT x elements                     80,336 cycles           80,336 cycles
cells at synthesis, in the layout              33,177, 39,628          35,514, 41,323
utilization (own check)                        51.89%                  55.31%
SLVT share (own check)                         7.4%                    2.9%
clk skew at SS (own check), port skew          30.3 ps, 16.8 ps        24.4 ps, 10.6 ps
SRAM clock lead at FF (own check)              44.4 to 58.8 ps         47.5 to 56.8 ps
router violations, DRC, LVS                    0, pass, pass           0, pass, pass
static IR drop, VDD and VSS (estimate)         0.77%, 0.61%            0.49%, 0.99%
power, workload at TT (estimate)               66.2 mW                 66.3 mW
  standard cells                               15.0 mW                 15.1 mW
  SRAMs, Liberty models                        7.2 mW                  7.2 mW
  SRAMs, 22 x 2 mW added by sign-off           44.0 mW                 44.0 mW
coverage, lines and branches                   100%, 99.86%            100%, 99.87%
mutants, all and control                       29 of 30, 19 of 20      29 of 30, 19 of 20
pins and macros against the base record        507 lines recorded      507 of 507 lines equal
=============================================  ======================  ======================

The power figures are what the kit's typical SRAM view computes with each macro's clock gated by its
enable, and a production memory would give another figure (r16).

Hand-off
--------

``make handoff`` and ``make int16-handoff`` gathered ``build/handoff`` (16 files) and
``build/int16/handoff`` (17 files, the change note among them), each with ``MANIFEST.rst`` naming
commit ``d7ac1fc`` and the release run that it took its parasitics from (SIGNOFF PASS at 17:54:15 and
18:19:59 UTC). The files are those of release 1.0, listed in r15. ``make power-split`` and ``make
int16-power-split`` gave the split of r16 and r17 again, by unit as well.

Not checked here
----------------

The release bars do not count an extra bench, and none is configured. Nothing was waived. CI
(``.ci/run`` on a clean clone of ``d7ac1fc`` with an empty ``HOME``) gave 10 passed and 0 failed in
24 minutes, beside the release runs.
