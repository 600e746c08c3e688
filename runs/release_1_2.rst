Release 1.2
===========

Release 1.2 is release 1.1's layout with the ECO ``scan_done``
(``runs/eco_01_scan_done.rst``). Both levels were built once from a fresh
worktree of commit ``19b2641`` with an empty build folder by ``make
signoff SIGNOFF_ARGS=--record``: synthesis and the layout flow of release
1.1 to its filled GDS, the ECO's patched copy, its synthesis and its steps
to the ECO's filled GDS, then the sign-off and every own check on release
1.1, then the same on the ECO. The recorded figures were committed as
``0637a11``. The build ran the sign-offs on eight threads, one after the
other, beside other runs: 110 minutes for release 1.1's level and 96 for
the ECO's, of which DRC took 106 and 101 minutes, and about 10 minutes
of own checks for each. The whole command took 255 minutes.

Release 1.1 rebuilt to its recorded routed DEF (SHA-256
``987da3797a7adce6...``), and every figure of its sign-off equals release
1.1's record. The ECO's routed DEF (SHA-256 ``61d92672d9d81e66...``) equals
the one of the development runs on the same commit.

Verdicts
--------

Release 1.1 level::

    SIGNOFF OPEN yasp_chip (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
    PASS: own checks, all 6

ECO level::

    SIGNOFF OPEN yasp_chip_eco1 (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record
    PASS: own checks, all 6

Neither level is signed off. The only open sign-off item at each is the
mutant bar (24 of 30 over all modules, bar 26), listed in
``signoff/pending``.

Before and after
----------------

=============================================== ============================ ============================
Figure                                          Release 1.1 level            ECO level
=============================================== ============================ ============================
cells after synthesis (``synth_cells``)         47,903                       48,065
``ID``                                          0xA512                       0xA522
setup slack, ``func``, slow                     +0.827 ns                    +0.396 ns
hold slack, ``func``, fast                      +0.053 ns                    +0.035 ns
hold slack, ``shift``, fast                     +0.044 ns                    +0.035 ns
``core_clk`` skew, func, slow / fast            0.283 / 0.137 ns             0.313 / 0.153 ns
``core_clk`` skew, shift, slow / fast           0.426 / 0.188 ns             0.426 / 0.188 ns
``core_clk`` insertion, shift, slow / fast      3.204 / 1.345 ns             3.204 / 1.345 ns
link port skew, worst link (limit 0.6)          0.339 ns (``adc_dco_a``)     0.339 ns (``adc_dco_a``)
link capture, slow: worst setup / hold          0.811 / 0.712 ns             0.811 / 0.712 ns
link capture, fast: worst setup / hold          1.004 / 1.314 ns             1.004 / 1.314 ns
link arrival spread, slow / fast (limit 0.4)    0.182 / 0.067 ns             0.182 / 0.067 ns
sign-off ``clock_skew_ns`` (no limit)           0.962 ns                     0.962 ns
placed cells, utilization                       65,479, 58.0 %               65,687, 58.1 %
cells added / removed / resized / moved         none                         318 / 110 / 0 / 0
nets rerouted                                   none                         928
static IR drop, VDD                             0.32 %                       0.32 %
power, workload, typical                        42.2 mW                      42.2 mW
DRC (kit deck with density), LVS                0 violations, 25 of 25       0 violations, 25 of 25
mutants, all / control                          24 of 30 / 18 of 20          24 of 30 / 18 of 20
coverage, lines / branches                      99.7 / 99.7 %                99.7 / 99.7 %
bench result latency (limit 10,000)             9,008 cycles                 9,008 cycles
scan chain shift lengths, cycles                2,672, 2,673, 2,673, 2,675   2,672, 2,676, 2,673, 2,675
=============================================== ============================ ============================

The tree, capture, utilization and scan figures come from the own checks
within the release command, the rest from the sign-off's reports. The ECO
level's sign-off also passed its ``frozen`` table (ports, pins, pin order,
outline, placement and clock tree, with the 110 removed cells and the
three new flops excepted) and its goals.

Views
-----

``make handoff`` and ``make handoff-check`` ran in a second clean
worktree of commit ``19b2641`` on the release's build folder, after the
ECO's layout was complete. The manifest names that commit with no
uncommitted changes and the ECO's routed DEF (SHA-256
``61d92672d9d81e66...``). Every view was read back and passed: the GDS
(top cell ``yasp_chip``, 2,571 um square, 58 layers), the LEF (47 pins as
the DEF), both netlists (65,752 instances), the SPEF of each corner (every
driver annotated), the Liberty of both modes at three corners (133 arc
sets in the functional mode, 68 in shift), the pad table (59 rows, and
``doc/pad_table.rst`` is this layout's) and the manifest. ``make
capture-table`` in the same worktree wrote ``doc/capture_table.rst`` from
the ECO's layout: all 46 pin edges meet the rule at both corners.

What was not run
----------------

The hand-off views of the release 1.1 level were not built again; those of
release 1.1 are recorded in ``runs/release_1_1.rst``. ``make pad-table``
was not run, since the pad table's read-back found ``doc/pad_table.rst``
equal to the ECO layout's.
