r07: base layout with the second review's tests
================================================

A second review of the plan raised three cases: two groups unloading onto the one output stream
at once, a one-cycle core reset replaying a register write, and the linear kernels lying outside
the bank-conflict proof. Each was first shown as a test or proof on the frozen RTL
(``doc/design_review.rst``, R11 to R13). All three held for the RTL as frozen, so the RTL, the
flow and the layout stayed as they were, and only the testbench, the schedule generator, the
vectors and the specification changed.

- ``flow_control`` now queues a 16-point FFT behind a 2,048-point FFT. The small kernel was seen
  computed at cycle 56,388 while the large frame was being sent, and its first beat was taken at
  cycle 57,316, nine cycles after the large frame's last beat at 57,307 (seed 2). Equal sizes with
  the output held for 1,000 cycles in mid-frame, and a mixed sequence with a 90% output stall,
  also returned every frame intact.
- ``reset_core`` now also sweeps resets of one to three cycles, 180 trials in all in each
  ``lite_clk`` phase, 56 of them refused with SLVERR. No access handed over before a reset ended
  left any effect after it.
- ``model/schedule.py`` proves the linear kernels at every length and tap count: 0 conflicts and
  0 order faults over 24,480 multiply accesses, 32,768 filter cases of 4,177,920 groups, and an
  edge-by-edge simulation of 48,406,688 filter accesses. ``fir_corr`` runs the new
  ``filter_edges`` vectors (tap counts 1, N, 2,048 on 16 points and 5).

The new checks were each seen to fail on a changed copy of the RTL or on bad slot constants
(``tb/README.rst``, ``model/test_model.py``). The bench keeps twelve sign-off entries, the
command's limit, so the new parts run inside ``flow_control``, ``reset_core`` and ``fir_corr``.

Sign-off was then run by ``make signoff`` on commit ``ac8d78e``, on the layout built from commit
``ae019b1``, whose RTL, constraints and flow are unchanged. It gave SIGNOFF PASS with 29 checks
passed, and this was the first run whose ``record`` check compared figures with
``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 146 s
    PASS  coverage     8 of 8 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 818 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure came out equal to r06 (setup +55.4 ps at SS, hold +5.0 ps at FF, 114.64
mW, 20,084 cycles for a 2,048-point FFT). Coverage and the mutants are unchanged: the same two
mutants of the address generator survive. The own checks passed after it (scan shift, reset
outputs, SLVT share, clock tree and the location record).

The run took about 15 minutes, with a clean-clone CI run beside it. The CI run gave 6 passed and
0 failed in 11 minutes.
