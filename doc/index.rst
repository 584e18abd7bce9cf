rsp_tile documentation
======================

``rsp_tile`` is an FP32 radar signal-processing tile in ASAP7 at 850 MHz, with
1.0 GHz and 1.2 GHz grades of its INT16 revision. These
documents specify it and its implementation.

* `Specification <specification.rst>`_: the design, its kernels, memories and
  arithmetic
* `Interface <interface.rst>`_: ports, stream formats, registers, descriptors
  and the outcome of every request that can meet another
* `Clocks, resets and scan <clocking.rst>`_: clocks, modes, resets, scan, the
  clock tree and the timing margins
* `Floorplan <floorplan.rst>`_: outline, macro columns, regions, pins, power
  grid and routing layers
* `Design review <design_review.rst>`_: findings on the plan and the tests that
  cover them
* `Integration notes <integration.rst>`_: what the chip team receives and must
  supply
* `Own checks <own_checks.rst>`_: what the project's own checks hold the
  layout to, their bounds and how each was seen to fail
* `INT16 revision note <int16_revision.rst>`_: what the INT16 revision moved
* `INT16 ECO1 change note <eco1_change_note.rst>`_: the spares, nets and timing
  of the metal-only change of the INT16 revision
* `1.0 GHz grade note <int16_1g_grade.rst>`_: the INT16 revision with the
  SATURATED interrupt at 1.0 GHz, its settings, targets and figures
* `1.2 GHz grade note <int16_1200mhz_grade.rst>`_: the same at 1.2 GHz, with
  its element patch, settings, targets and figures
* `Release notes <release_notes.rst>`_: each release's commit, databases,
  record, targets and findings, the make targets and the folders
