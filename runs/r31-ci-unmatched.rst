r31: the CI flow on constraints that match nothing
==================================================

The CI flow (``make ci-flow``, and ``int16-ci-flow``, ``int16-1g-ci-flow`` and ``int16-1200mhz-ci-flow``
through the same target) is meant to fail on a constraint that matches nothing. Up to commit
``c1152d9`` it failed on four messages of the timing tool in the layout logs: a query that found no
instance, pin or port, and an exception with an empty list. A library-cell query that matched nothing
passed. The constraints hold one such query in each mode's file, the one that gives the SRAM masters
their 0.90/1.10 derate; had it matched no master, every stage would have timed the SRAM paths at the
cells' 5% and CI would have passed. No released layout was affected, because the query matches both
masters.

Change
------

- ``580acce``, ``3dc784d``: the CI flow fails on any message of ``UNMATCHED_MESSAGES`` (``tools/tools.mk``)
  in the synthesis log and the layout logs. For the layout's timing tool these are the messages that a
  query found no instance, clock, library cell, library pin, library, net, pin or port, and that a
  constraint does nothing because a list, a clock group or ``-clock`` is empty, or because no path can
  end at its object. The messages were read from what the tool printed for each kind of query and
  constraint given a name that matches nothing, in a scratch script outside the repository. A log that
  is missing or can't be read fails the step as well.
- ``bdea684``: synthesis reports the same fault with a warning of its own at the line of the constraints,
  which the first planted run (end of the next section) found unmatched by the list; the list takes it.
  Synthesis prints the same warning at a line of its own script, which names no constraint and is not
  taken.
- ``b466215``: the flow up to placement reads only the functional mode's constraints. The CI flow now
  reads the placed database with both modes' files, as the stages from the clock tree on do
  (``flow/read_modes.tcl``, log ``read_modes.log``), so that a query of the shift mode's file is checked
  too.

No constraint, netlist or layout changed, so no layout or sign-off was run. The constraints go on after a
query that matches nothing, and sign-off reads them as they are.

Planted queries
---------------

Scratch clones of ``b466215`` with ``build`` linked to empty folders outside the checkout, 4 threads of
synthesis and layout, the first two rows side by side. In each, the SRAM query of one mode's file was
changed, uncommitted, to ``get_lib_cells {*/fakeram7_256x32}``, a master that the committed pattern does
not match. The step's output is in ``tools/logs/r31_ci_flow.txt``.

=====================================================  ============================  ====  ======
clone and command                                      constraints                   exit  time
=====================================================  ============================  ====  ======
first: ``make ci-flow``                                ``func.sdc`` planted          2     98 s
second: ``make ci-flow``                               ``shift.sdc`` planted         2     92 s
second: ``make ci-flow``, after ``git checkout``       as committed                  0     18 s
second: ``make ci-flow``, ``build/synth/synth.log``    as committed                  2     2 s
moved away
=====================================================  ============================  ====  ======

- Functional mode planted: the step failed on one line of the synthesis log (the query at
  ``constraints/func.sdc`` line 19 names nothing) and three lines in each of the six layout logs
  (``floorplan``, ``pins``, ``pdn``, ``scan``, ``place``, ``read_modes``): the library cell not found,
  and the two derates of lines 20 and 21 naming nothing.
- Shift mode planted: the step failed on the same three lines, for ``constraints/shift.sdc`` lines 21
  and 22, in ``read_modes.log`` alone, the only log of the flow that reads that file.
- Committed constraints: the message search printed nothing, the unconstrained endpoint count was 0 and
  the floorplan check passed. The messages with a code in that clone's logs were eleven notes of the
  layout's library reading (cells in both the SS and FF libraries, a mode with several scenes) and the
  synthesis warning at its own script's line; none is in the list.
- Synthesis log moved away: the search stopped on the missing file and failed the step.

A first pair of runs at ``3dc784d``, before ``bdea684``, had the functional mode's query planted as above:
the layout logs failed the step in the same way, and the synthesis log's line was not matched, which led
to ``bdea684``.

CI
--

A clean clone run by ``.ci/run`` with only ``PATH`` in the environment and an empty ``HOME`` first
stopped at the package step: the ``python3`` on that ``PATH`` is the system's, which refuses ``pip``
(externally managed). ``44139d6`` takes ``pytest`` and ``numpy`` from apt in that case.
The next run passed all four CI flow steps (base 147 s, INT16 118 s, 1.0 GHz 169 s, 1.2 GHz 173 s) and
failed the seven steps that run sign-off's lock check, because the locked limits had gained
``signoff/rsp_tile_sram32.limits.toml``, which the repository did not hold; ``c81572a`` adds it
unchanged. These two runs were of commits with the content of ``b466215`` and ``44139d6``, made before
a commit message was reworded.

A clean clone of ``d1096be``, the commit that adds this record, run by ``.ci/run`` in the same way on an
idle machine: **21 passed, 0 failed, 591 s**. The four CI flow steps took 122 s (base), 109 s (INT16),
150 s (1.0 GHz) and 164 s (1.2 GHz), each with the message search printing nothing, both modes read,
0 unconstrained endpoints and the floorplan check passed; the lock check passed in the seven steps that
run it.
