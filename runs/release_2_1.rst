Release 2.1
===========

Release 2.1 times every routed layout with one set of corners, the
sign-off's, and closes the four-lane derivative again on it. The three
levels were built once from a fresh worktree of commit ``8fc567f`` with an
empty build folder by ``make signoff SIGNOFF_ARGS=--record``, and the
recorded figures were committed with this record.

Timing corners
--------------

``flow/corners.tcl`` gives each corner the sign-off's Liberty and
parasitics (doc/integration.rst, "Corners and sign-off"). The cells'
Liberty is the flow platform's, revision 0.1.3, with the kit's pads and
SRAMs. The wires are extracted once with the kit's nominal rules and each
via at its cut layer's resistance in the technology LEF, and the corner's
SPEF scales capacitance alone, by 1.12 at the slow corner and 0.88 at the
fast one. The derivative's routed repair and routed clock balance, the
clock report, the capture table, the hand-off views and
``scripts/routed_timing.tcl`` take their parasitics from it. The router's
own extractor is another engine, so the routed repair writes the DEF,
extracts it in an OpenROAD session and reads each corner's SPEF back.
Releases 1.1 and 1.2 keep the router's nominal extraction in their layout
steps, so that they rebuild to their DEFs.

On the release 2.0 layout of the derivative the script's nominal SPEF
equals the sign-off's typical SPEF byte for byte except for its date line,
and ``scripts/routed_timing.tcl`` gave the sign-off's worst slack in both
modes at both corners: +0.027 / +0.282 ns (``func``, slow), +1.006 /
+0.142 ns (``func``, fast), +13.415 / +0.281 ns and +16.698 / +0.101 ns
(``shift``). The causes of the old gaps are in ``runs/rc_correlation.rst``:
the kit's cell Liberty (revision 0.1.4) took 0.198 ns of setup from the
release 2.0 hand-off, the scaling of R and C together a few tens of ps, and
the flow's nominal corners read about 0.5 ns optimistic at the slow corner.

Derivative closed again
-----------------------

The derivative's routed repair now runs on these corners with a setup and
a hold margin of 0.05 ns, in place of a setup margin of 0.5 ns on the
router's nominal extraction. Its layout is release 2.0's up to global
routing (same placement and tree), so only the routed repair differs. A
first trial of the change (build variant ``lanes4x``) gave the DEF that the
release run rebuilt, ``60d9a9d7b28189fc...``.

At the repair the router read +0.386 ns of setup (TNS 0) and +0.142 ns of
hold on the corners of the sign-off, so it sized and added cells only for
slew and capacitance. Release 2.0's repair had read +0.307 ns on the
nominal extraction and sized 14 cells up to reach its 0.5 ns margin, after
which the sign-off read +0.027 ns on ``u_core.u_fit.u_solver.op_quad[29]``
from ``step[2]``. The same path is the worst of release 2.1 at +0.387 ns,
with no cell sized for setup. Why those 14 sizings cost it 0.36 ns at the
sign-off was not traced.

.. list-table:: Derivative before and after (release 2.0 run against release 2.1 run)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Release 2.1
     - Source
   * - setup slack, ``func``, slow (TNS)
     - +0.027 ns (0)
     - +0.387 ns (0)
     - ``slack``
   * - hold slack, ``func`` / ``shift``, fast
     - +0.142 / +0.101 ns
     - +0.142 / +0.101 ns
     - ``slack``
   * - routed repair: cells sized, buffers added
     - 17 (3 for slew, 14 for setup), 9
     - 10 (slew and capacitance), 19
     - layout log, ``5_2_route``
   * - placed cells, cell area
     - 75,454, 1,343,541 um2
     - 75,464, 1,343,541 um2
     - ``placement``
   * - utilization
     - 58.0 %
     - 58.0 %
     - own check
   * - power, workload, typical
     - 38.37 mW
     - 38.37 mW
     - ``power``
   * - ``core_clk`` skew, ``func``, slow / fast
     - 0.417 / 0.195 ns
     - 0.417 / 0.195 ns
     - own clock report
   * - ``core_clk`` skew, ``shift``, slow / fast
     - 0.475 / 0.221 ns
     - 0.475 / 0.221 ns
     - own clock report
   * - ``core_clk`` insertion, ``func`` / ``shift``, slow
     - 2.855 / 3.010 ns
     - 2.855 / 3.010 ns
     - own clock report
   * - link spread, slow / fast
     - 0.010 / 0.003 ns
     - 0.010 / 0.003 ns
     - own capture table
   * - global routing overflow
     - 32 tracks on 31 edges
     - 32 tracks on 31 edges
     - layout log, ``5_1_grt``
   * - DRC, LVS
     - 0, 25 of 25
     - 0, 25 of 25
     - ``drc``, ``lvs``

Both columns of the clock rows come from the new clock report, run on each
layout. The release 2.0 run had reported 0.420 / 0.191, 0.476 / 0.209 and
2.877 / 3.037 ns for the same tree with R and C scaled together and the
kit's Liberty.

The margins are derived in ``flow/config_lanes4.mk``. The router's timer on
the sign-off's SPEF of the release 2.0 layout read the sign-off's worst
slack to the picosecond, and the worst setup slack moved by 1 ps between
the repair (+0.386 ns) and the sign-off of the routed chip (+0.387 ns).

Agreement
---------

The hand-off views of all three layouts were written from a second clean
worktree of ``8fc567f`` (``make handoff`` with ``HANDOFF_LAYOUT`` set to
the release run's layouts), and ``make handoff-check`` passed every reader
of each. Its timing readback links ``yasp_chip.v`` to the sign-off's
Liberty of the corner, reads the SPEF and then the mode's SDC as
delivered, and compares the worst slack with the sign-off's report of the
same DEF. Release 1.1's and the derivative's were compared with the
release 2.1 sign-offs, release 1.2's with the release 2.0 sign-off of the
same DEF ``61d92672...``. No difference exceeds 2 ps. Each cell gives the
sign-off's and then the hand-off's worst setup / hold slack (ns):

.. list-table::
   :header-rows: 1
   :widths: 10 10 27 27 26

   * - Mode
     - Corner
     - Release 1.1
     - Release 1.2
     - Derivative (2.1)
   * - ``func``
     - slow
     - 0.827 / 0.341; 0.826 / 0.341
     - 0.396 / 0.375; 0.396 / 0.375
     - 0.387 / 0.282; 0.387 / 0.282
   * - ``func``
     - typ
     - 0.949 / 0.156; 0.949 / 0.156
     - 0.949 / 0.170; 0.949 / 0.170
     - 0.939 / 0.209; 0.938 / 0.209
   * - ``func``
     - fast
     - 1.013 / 0.053; 1.013 / 0.053
     - 1.013 / 0.035; 1.013 / 0.035
     - 1.006 / 0.142; 1.006 / 0.142
   * - ``shift``
     - slow
     - 12.632 / 0.181; 12.631 / 0.181
     - 12.632 / 0.375; 12.631 / 0.375
     - 13.415 / 0.282; 13.413 / 0.282
   * - ``shift``
     - typ
     - 15.069 / 0.099; 15.069 / 0.099
     - 15.070 / 0.170; 15.069 / 0.170
     - 15.472 / 0.194; 15.471 / 0.194
   * - ``shift``
     - fast
     - 16.479 / 0.044; 16.478 / 0.044
     - 16.479 / 0.035; 16.478 / 0.035
     - 16.698 / 0.101; 16.697 / 0.101

The third model, the router's own timing inside the derivative's routed
repair, read +0.386 ns of setup and +0.142 ns of hold on the same corners
before any change; the sign-off of the routed chip read +0.387 and
+0.142 ns. Its session has the flow's constraints, with the pins' paths
left out, so it gives no figures for the pins and none for the shift mode.
The released layouts' layout steps keep the nominal extraction on purpose,
and their flow figures stay those of ``runs/rc_correlation.rst``.

Seen to fail on purpose:

- the timing readback on release 2.0's hand-off views of the derivative (R
  and C scaled together by 1.11), against that layout's sign-off: ``func
  slow setup: readback 0.044, sign-off 0.027, difference +0.017 ns``, so
  ``FAIL: readback timing: func slow: setup and hold differ from the
  sign-off by more than 0.010 ns``;
- the same readback against the report of another layout: ``FAIL: readback
  timing: .../yasp_chip_eco1/report.json is not the sign-off of this
  layout``;
- ``make checks OWN_CHECKS= LISTED_CHECKS=lanes4-check`` without the
  pending row, and with a row that quotes 12.00 um in place of 13.04 um:
  both ``FAIL: own checks: lanes4-check``. With the row as committed it
  gives ``OPEN: own checks, 0 of 1 pass``.

Release run
-----------

The command ran the three syntheses, then the layouts of release 1.1 and
the ECO beside the derivative's, each layout step at the thread count that
built its release, and all layouts were built 31 minutes after the start.
The sign-offs then ran two at a time on pinned cores, release 1.1's and
then the ECO's on cores 0 to 6 and the derivative's on cores 7 to 14, each
followed by the own checks on its layout. The whole command took 283
minutes and exited 0, and memory peaked at 43.4 GB of 47 GB (sampled once
a minute).

.. list-table::
   :header-rows: 1

   * - Step
     - ``yasp_chip``
     - ``yasp_chip_eco1``
     - ``yasp_chip_lanes4``
   * - sign-off
     - 123 min
     - 112 min
     - 129 min
   * - of which DRC
     - 7,387 s
     - 6,710 s
     - 7,735 s
   * - own checks
     - 9 min
     - 12 min
     - 7 min

The sign-offs took 12 to 25 minutes longer than in the release 2.0 run,
because the capture tables, the hand-off views, the RC correlation and a CI
run shared the machine with them.

Release 1.1 rebuilt to its recorded routed DEF (SHA-256
``987da3797a7adce6...``), the ECO to ``61d92672d9d81e66...``, and the
derivative to ``60d9a9d7b28189fc...``, the DEF of the trial build.
``runs/signoff.csv`` was renewed for all three levels: the derivative's
setup slack, wire length and power change, the released levels' rows do
not.

Verdicts
--------

Release 1.1 level::

    SIGNOFF OPEN yasp_chip (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
    PASS: own checks, all 6

ECO level (release 1.2)::

    SIGNOFF OPEN yasp_chip_eco1 (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record
    PASS: own checks, all 6

Four-lane derivative (release 2.1)::

    SIGNOFF OPEN yasp_chip_lanes4 (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
    FAIL: floorplan check, 1 violations
    open: lanes4-check, every finding listed in signoff/pending
    OPEN: own checks, 6 of 7 pass, listed in signoff/pending: lanes4-check

No level is signed off. At each the one open sign-off item is the mutant
bar, 24 of 30 caught over all modules. The derivative's goals pass (5 of
5). The own checks moved to the new corners report these figures for the
released layouts, against the release 2.0 run's on the same DEFs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 2.0 run / 2.1 run
     - Release 1.2, 2.0 run / 2.1 run
   * - ``core_clk`` skew, ``func``, slow / fast
     - 0.283 / 0.137; 0.277 / 0.148 ns
     - 0.313 / 0.153; 0.304 / 0.168 ns
   * - ``core_clk`` skew, ``shift``, slow / fast
     - 0.426 / 0.188; 0.425 / 0.189 ns
     - 0.426 / 0.188; 0.425 / 0.191 ns
   * - ``core_clk`` insertion, ``shift``, slow / fast
     - 3.204 / 1.345; 3.176 / 1.340 ns
     - 3.204 / 1.345; 3.176 / 1.340 ns
   * - link capture, setup / hold, slow
     - 0.811 / 0.712; 0.827 / 0.730 ns
     - 0.811 / 0.712; 0.827 / 0.730 ns
   * - link spread, slow / fast
     - 0.182 / 0.067; 0.181 / 0.066 ns
     - 0.182 / 0.067; 0.181 / 0.066 ns

The capture tables ``doc/capture_table.rst`` and
``doc/capture_table_lanes4.rst`` were written again on the new corners from
a clean worktree of ``83474d6``.

What was not run or not met
---------------------------

- The mutant bar at all three levels, 24 of 30 against 26: the proofs of
  the survivors argued equivalent still run under ``prlimit --cpu=20`` in
  this run (signoff 1.6d), so they end undecided (``signoff/pending``).
- ``lanes4-check``: the same 3 of lane 1's 488 registers lie 13.04 um past
  the channel's middle, where 10 um is allowed. The check now runs among
  the derivative's own checks and stays open only through its pending row.
  It is not in CI, since placing the derivative would take CI past 20
  minutes.
- Global routing overflow is unchanged: 22 tracks on release 1.1 and 32
  tracks on 31 edges on the derivative, whose layout is release 2.0's up to
  global routing.
- The ECO's extra rerouted nets and its 35 ps of hold margin at the fast
  corner are release 1.2's and were not touched.
- Release 1.2's hand-off readback was compared with the release 2.0
  sign-off of the same DEF, written before the release 2.1 sign-off of that
  level had ended.
- Why release 2.0's 14 routed sizings cost 0.36 ns on ``op_quad[29]`` was
  not traced. The layout steps of releases 1.1 and 1.2 keep the router's
  nominal extraction, which reads about 0.5 ns optimistic at the slow
  corner (``runs/rc_correlation.rst``); their layouts are not repaired
  again.
