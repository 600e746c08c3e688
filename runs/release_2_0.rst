Release 2.0
===========

Release 2.0 is the four-lane derivative ``yasp_chip_lanes4``
(``runs/lanes4_01_placement.rst``), built beside releases 1.1 and 1.2
from the same checkout. All three levels were built once from a fresh
worktree of commit ``fe9e6fd`` with an empty build folder by ``make
signoff SIGNOFF_ARGS=--record``. The recorded figures were committed with
this record.

The command ran the three syntheses one after the other (1 minute), then
the layouts of release 1.1 and the ECO beside the derivative's, each
layout step at the thread count that built its release. The derivative's
layout with its seal ring and fill took 17 minutes, release 1.1's and the
ECO's together 28, so all layouts were built 29 minutes after the start. The
sign-offs then ran two at a time on pinned cores: release 1.1's and then
the ECO's on cores 0 to 6, the derivative's on cores 7 to 14, seven
threads each, and every own check after each sign-off.

================ ============= ================== ====================
Step             ``yasp_chip`` ``yasp_chip_eco1`` ``yasp_chip_lanes4``
================ ============= ================== ====================
sign-off         97 min        100 min            104 min
own checks       7 min         8 min              8 min
================ ============= ================== ====================

DRC is the last check to end at each level (at 5,800 s of release 1.1's
sign-off and 6,253 s of the derivative's).

The whole command took 241       minutes. Memory peaked at 42.2 GB of the
machine's 47 GB while both DRCs ran, sampled once a minute. The earlier
attempt with three sign-offs side by side (commit ``ba26baa``) ran out of
memory during DRC, which is why the command runs two at a time.

Release 1.1 rebuilt to its recorded routed DEF (SHA-256
``987da3797a7adce6...``), the ECO to ``61d92672d9d81e66...`` and the
derivative to ``becaa1d0d05e82f1...``, the DEF of the development build of
the same flow.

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

Four-lane derivative (release 2.0)::

    SIGNOFF OPEN yasp_chip_lanes4 (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
    PASS: own checks, all 6

No level is signed off. At each the one open item is the mutant bar,
listed in ``signoff/pending`` with its figures. The derivative's goals
pass (``goals``, 5 of 5): ``fit_lanes`` 4 in every run, a result latency
margin of -1,108 cycles (4,892 against 6,000) and a die of 6,922,161 um2.
Its mutant draw caught 24 of 30 over all modules (80 %, bar 85 %) and 19
of 20 in control logic. The proofs still ran under ``prlimit --cpu=20``
(``mutants/proofs/*.log.cmd``), so the row keeps its ``tool:`` reason.

Derivative against release 1.2
------------------------------

=============================================== ============================ ============================
Figure                                          Release 1.2 (``eco1``)       Release 2.0 (``lanes4``)
=============================================== ============================ ============================
``FIT_LANES``, ``ID``                           2, 0xA522                    4, 0xA524
cells after synthesis (``synth_cells``)         48,065                       56,748
die (limit)                                     2,571 um square              2,631 um square
                                                (6,610,041 um2)              (6,922,161 um2)
bench result latency (limit)                    9,008 (10,000) cycles        4,892 (6,000) cycles
setup slack, ``func``, slow                     +0.396 ns                    +0.027 ns
hold slack, ``func``, fast                      +0.035 ns                    +0.142 ns
hold slack, ``shift``, fast                     +0.035 ns                    +0.101 ns
``core_clk`` skew, func, slow / fast (limit)    0.313 / 0.153 ns (0.6)       0.420 / 0.191 ns (0.5)
``core_clk`` skew, shift, slow / fast (limit)   0.426 / 0.188 ns (0.6)       0.476 / 0.209 ns (0.5)
``core_clk`` insertion, shift, slow / fast      3.204 / 1.345 ns (3.5)       3.037 / 1.274 ns (3.3)
link port skew, worst link (limit 0.6)          0.339 ns (``adc_dco_a``)     0.340 ns (``adc_dco_b``)
link capture, slow: worst setup / hold          0.811 / 0.712 ns             0.794 / 0.683 ns
link capture, fast: worst setup / hold          1.004 / 1.314 ns             0.996 / 1.305 ns
link arrival spread, slow / fast (limit 0.4)    0.182 / 0.067 ns             0.010 / 0.003 ns
routed utilization                              58.1 %                       58.0 %
global routing overflow (target 0)              22 tracks on 20 edges (1.1)  32 tracks on 31 edges
static IR drop, VDD / VSS                       0.324 / 0.293 %              0.320 / 0.292 %
power, workload, typical                        42.3 mW                      38.4 mW
DRC (kit deck with density), LVS                0 violations, 25 of 25       0 violations, 25 of 25
coverage, lines / branches                      99.7 / 99.7 %                99.7 / 99.7 %
mutants, all / control                          24 of 30 / 18 of 20          24 of 30 / 19 of 20
scan chain shift lengths, cycles                2,672, 2,676, 2,673, 2,675   2,810, 2,809, 2,811, 2,810
=============================================== ============================ ============================

The tree, capture, utilization and scan figures come from the own checks
within the release command, the rest from the sign-off's reports. The
overflow figures come from the layout logs of the same builds. The power
figures are averages over the whole workload run at the typical corner.

Views
-----

``make handoff`` and ``make handoff-check`` ran in a second clean
worktree of commit ``fe9e6fd`` on the release's build folder, after the
derivative's layout was complete, with
``HANDOFF_LAYOUT`` set to the derivative's results, ``HANDOFF_DIR`` a
folder of its own and ``HANDOFF_PAD_DOC=doc/pad_table_lanes4.rst``. The
manifest names that commit with no uncommitted changes and the derivative's
routed DEF (SHA-256 ``becaa1d0d05e82f1...``). Every view was read back and
passed: the GDS (top cell ``yasp_chip``, 2,631 um square, 58 layers), the
LEF (47 pins as the DEF), both netlists (75,519 instances), the SPEF of
each corner (every driver annotated), the Liberty of both modes at three
corners (133 arc sets in the functional mode, 68 in shift), the pad table
(59 rows, and ``doc/pad_table_lanes4.rst`` is this layout's) and the
manifest. Timed on the hand-off netlist and SPEF, OpenSTA reads a setup
slack of -0.171 ns at the slow corner, where the sign-off's own extraction
reads +0.027 ns (``doc/integration.rst``). ``make capture-table`` in the
same worktree wrote ``doc/capture_table_lanes4.rst``: all 46 pin edges
meet the rule at both corners.

What was not run or not met
---------------------------

The hand-off views of release 1.2 were not built again. They are recorded
in ``runs/release_1_2.rst`` and the ECO's DEF is unchanged. Global routing
of the derivative leaves 32 tracks over the adjusted capacity, all on
edges with free tracks, and 3 of lane 1's registers lie up to 13.04 um past
the middle of their channel, where the floorplan check allows 10 um
(``runs/lanes4_01_placement.rst``). Neither was changed for this release.
