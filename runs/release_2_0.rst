Release 2.0 run (not completed)
===============================

Release 2.0 is to be the four-lane derivative ``yasp_chip_lanes4``. One
``make signoff SIGNOFF_ARGS=--record`` was started from a fresh worktree of
commit ``ba26baa`` with an empty build folder.

What it showed
--------------

* Builds: the sources, the three syntheses, and the layouts of release
  1.1, the ECO and the derivative side by side took 35 minutes. Release
  1.1 rebuilt to its routed DEF (SHA-256 ``987da3797a7adce6...``), the
  derivative to ``becaa1d0d05e82f1...``, the same as the development build
  of the same commit. The ECO's routed DEF was rebuilt in the development
  build to ``61d92672d9d81e66...`` after every flow change of this work.
* The three sign-offs ran side by side, five cores each. During DRC the
  machine's 47 GB of memory ran out and the kernel ended the ECO's sign-off
  (``Out of memory: Killed process``). Later it ended the derivative's too,
  while a dry run (``make -n signoff``) in the development checkout had
  started sign-offs of its own beside the release run: make runs a recipe
  that calls make even under ``-n``, and this recipe also runs the
  sign-offs. Neither level wrote a report, so nothing of theirs is recorded, and release 2.0 is not
  recorded. ``make signoff`` now runs two sign-offs at a time: release
  1.1's and then the ECO's on one set of cores, the derivative's on the
  other (commit after ``ba26baa``); the whole command was not run again.
* Derivative, checks that had passed before its sign-off was ended: lock,
  design, size, structure, placement, crossings, equiv, antenna, bench
  (``fit_lanes`` 4, ``result_cycles`` 4,892), grid, coverage, parasitics,
  electrical, slack, corners, exceptions, clocks, constrained, sdc, power,
  rtl, routing, lvs (25 of 25) and ir. DRC, gatesim, mutants and goals did
  not finish. Development run ``l4_layout3`` on the same layout read setup
  +0.027 ns and hold +0.101 ns.
* Derivative, own checks in the same run, all six pass: capture table at
  both corners (slow: setup 0.794 ns, hold 0.683 ns, spread 0.010 ns; fast:
  0.996, 1.305 and 0.003 ns), clock report (skew 0.420 / 0.476 ns at the
  slow corner in the functional / shift mode and 0.191 / 0.209 ns at the
  fast corner, limit 0.5; insertion 2.877 / 3.037 ns and 1.191 / 1.274 ns,
  limit 3.3), utilization 58.0 %, current density, scan shift (2,810,
  2,809, 2,811 and 2,810 cycles), four-state outputs on RTL and netlist.
* ECO, own checks: all but current density pass with release 1.2's
  figures; current density failed for want of the ended sign-off's IR
  results.
* Release 1.1's sign-off was still running when this record was written.
* Hand-off views of the derivative were written from the clean worktree of
  ``ba26baa`` (manifest names the commit without changes) and read back by
  ``make handoff-check`` with ``HANDOFF_PAD_DOC=doc/pad_table_lanes4.rst``:
  every reader passes. ``doc/capture_table_lanes4.rst`` comes from the
  same worktree.

Open
----

Release 2.0: a whole ``make signoff SIGNOFF_ARGS=--record`` with the
two-at-a-time schedule, its measured time, the derivative's DRC, gatesim,
mutants and goals, and the ECO level's sign-off in the same run.
