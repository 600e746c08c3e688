Release 1.1
===========

Release 1.1 is the layout of commit ``b5103e8``, built once from a fresh
worktree with an empty build folder by ``make signoff
SIGNOFF_ARGS=--record``. That command ran the flow from synthesis to the
filled GDS, the whole sign-off and then every own check. The figures it
recorded were committed as ``5037d5d``, and the hand-off views were built
from that commit with a clean tree (``make handoff``, ``make pad-table``,
``make capture-table``, ``make handoff-check``). The build ran on eight
threads and took about 80 minutes to the sign-off's verdict, 68 of them in
DRC, and 4 more for the own checks.

The chip is **not signed off**. The sign-off ended::

    SIGNOFF OPEN yasp_chip (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

and the own checks::

    PASS: own checks, all 6

The release's changes against 1.0 are in the clock tree scripts alone, and
the RTL is the frozen RTL of 1.0. The cause of the skew and the seven
attempts are in ``runs/layout_13_core_clock.rst``.

Before and after
----------------

=============================================== ============================ ============================
Figure                                          Release 1.0                  Release 1.1
=============================================== ============================ ============================
``core_clk`` skew, func, slow / fast            0.573 / 0.252 ns             0.283 / 0.137 ns
``core_clk`` skew, shift, slow / fast           **0.688** / 0.299 ns         0.426 / 0.188 ns
``core_clk`` insertion, shift, slow / fast      3.037 / 1.272 ns             3.204 / 1.345 ns
``core_clk`` insertion, func, slow / fast       2.914 / 1.215 ns             2.932 / 1.222 ns
setup slack, ``func``, slow                     +0.649 ns                    +0.827 ns
hold slack, fast, worst mode                    +0.091 ns                    +0.044 ns (shift)
hold slack, ``func``, fast                      +0.091 ns                    +0.053 ns
link port skew, worst link (limit 0.6)          0.341 ns (``adc_dco_a``)     0.339 ns (``adc_dco_a``)
link capture, slow: worst setup / hold          0.813 / 0.654 ns             0.811 / 0.712 ns
link capture, fast: worst setup / hold          1.006 / 1.284 ns             1.004 / 1.314 ns
link arrival spread, slow / fast (limit 0.4)    0.182 / 0.067 ns             0.182 / 0.067 ns
sign-off ``clock_skew_ns`` (no limit)           0.999 ns                     0.962 ns
placed cells, utilization                       59,976, 56.3 %               65,479, 58.0 %
cells after synthesis                           47,903                       47,903
static IR drop, VDD / VSS                       0.32 / 0.29 %                0.32 / 0.29 %
power, workload, typical                        41.8 mW                      42.2 mW
Activ / GatPoly density (minimum 35 / 15 %)     43.32 / 24.83 %              43.40 / 24.61 %
metal density, Metal1 to Metal5                 37.3, 36.3, 48.0, 48.1,      37.5, 36.4, 48.1, 48.0,
                                                45.2 %                       45.4 %
DRC (kit deck with density), LVS                0 violations, 25 of 25       0 violations, 25 of 25
mutants, all / control                          24 of 30 / 17 of 20          24 of 30 / 18 of 20
coverage, lines / branches                      99.7 / 99.7 %                99.7 / 99.7 %
bench result latency (limit 10,000)             9,008 cycles                 9,008 cycles
global routing overflow                         22 tracks                    22 tracks
scan chains                                     2,672, 2,673, 2,673, 2,675   2,672, 2,673, 2,673, 2,675
=============================================== ============================ ============================

The tree figures come from ``make check-clocks`` within the release
command, the link capture figures from its ``check-capture``, and the rest
from the sign-off's report. Both modes keep more than 0.1 ns in hand at
the slow corner (0.317 and 0.174 ns).

Views
-----

``make handoff`` wrote the views into ``build/handoff`` with a manifest
that names commit ``5037d5d`` with no uncommitted changes, and the routed
DEF of SHA-256 ``987da3797a7adce6...``, the same DEF as the sign-off's.
``make pad-table`` left ``doc/pad_table.rst`` as it was, and ``make
capture-table`` wrote ``doc/capture_table.rst`` again from this layout.
``make handoff-check`` then read every view back and passed: the GDS
(2,571 um square, one top cell), the LEF (47 pins), both netlists (65,544
instances), the three SPEF files with every driver annotated, the six
Liberty models (133 arc sets in the functional mode, 68 in the shift mode)
and the pad table. Its own timing of the netlist with the fast SPEF, in
one session with the functional constraints, read a hold slack of 38 ps.

Open items
----------

================================= ========================================================================
Item                              Figure and cause
================================= ========================================================================
sign-off ``mutants``, all modules 24 of 30 (bar 26); control logic 18 of 20 (bar 14) passes. The new
                                  ``write_latency`` run catches the ``IRQ_EN`` write mutant of the
                                  control draw. The six survivors of the module draw are those of 1.0,
                                  and three of their proofs still end at a processor time limit of 20 s
                                  that ``patience`` does not raise (``signoff/pending``).
global routing overflow           22 tracks at the west corners of the slot, which detailed routing
                                  clears (``runs/layout_12_lanes_and_gap.rst``)
================================= ========================================================================

Weaknesses
----------

* Hold at the fast corner has 44 ps in hand in the shift mode, on the path
  from FIFO A's read pointer into its first synchronizer stage, which in
  that mode is a path within ``core_clk`` whose capture flop now arrives
  later through its leg. The flow repairs hold in the functional mode's
  constraints, which see no such path. In the functional mode the worst
  hold path has 53 ps. Release 1.0 had 91 ps in both modes.
* Placed cells rose from 59,976 to 65,479 with the hold repair to 0.2 ns,
  the routed repair and the clock changes together, and utilization to
  58.0 % of the accepted 50 to 60 %.
* The legs of the three links go to tree nets 326 to 804 um from their
  muxes, and the flops behind each ADC mux still span 0.39 ns, more than
  the core tree's own window outside the muxes (0.28 ns). The shift
  mode's skew cannot come much below that spread without moving the links'
  own trees, which also serve the functional mode's port timing.

Not run
-------

The sign-off with ``--release``, since the chip is not signed off. The
kit's stricter antenna deck of the flow notes was not run.
