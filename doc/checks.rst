Layout checks
=============

The sign-off command judges timing, the power grid, the layout and the
testbench. A few targets of the specification lie outside what it measures,
and six short checks of our own cover them. Each prints one PASS or FAIL
line and exits non-zero on a miss. A missing file or report section, a line
it cannot parse, a crash or a time-out is a FAIL as well.

``make checks`` runs all six checks on the routed chip. Each check runs to
its verdict whatever the others give, and the target fails at the end if
any of them failed, naming those that did. ``make signoff`` runs it after
the sign-off, also when the sign-off does not pass. The five layout checks
are in ``scripts/checks.mk``. The four-state check runs in the simulator,
so its target, ``make check-xprop``, is in ``tools/checks.mk``. Logs and
outputs go to ``build/checks/``.

========================= ================================ ==================== =============================
Target                    Check                            Limit                Where the limit comes from
========================= ================================ ==================== =============================
``check-capture``         link capture slack and window    slack >= 0 ns        requirements, targets
                          arrival spread over link pins    <= 0.4 ns            requirements, targets
``check-clocks``          ``core_clk`` skew                <= 0.6 ns            requirements, targets
                          ``core_clk`` insertion delay     <= 3.5 ns            requirements, targets
``check-utilization``     cells and SRAMs over the core    53 %, 50 to 60 %     requirements, targets
``check-ir-em``           supply current density           the LEF's DC limits  requirements, targets
``check-scan``            scan shift through each chain    every chain          requirements, verification
``check-xprop``           control outputs after reset      never X or Z         requirements, verification
========================= ================================ ==================== =============================

A level can add checks of its own by ``LISTED_CHECKS``, each a make
target. The derivative adds ``lanes4-check`` and the 130 MHz grade
``lanes4_130-check``, the floorplan check of each placement by its own
rules. On the grade that check also holds every register that takes an
SRAM's read data within 40 um of the SRAM's pin edge and 60 um of its pin
along it, and reads the die goal from the grade's sign-off configuration.
The grade also lists ``lanes4_130-equiv``, the equivalence proof of its
synthesized netlist against its RTL, which passes only on an exit of 0.
Such a check that fails is reported as open, and does not fail the target,
only where ``signoff/pending`` has a row
under the check's name that quotes every finding of its log word for word.
A new finding, a changed figure or a check that stops without its own
verdict still fails.

``scripts/routed_timing.tcl`` times a routed DEF as the sign-off does, one
mode and corner per session (``MODE``, ``CORNER``, ``OUT_DIR``), and writes
every endpoint's slack. On the release 2.0 layout of the derivative it
gave the sign-off's worst setup and hold slack in both modes at both
corners to the picosecond. We use it to judge a layout before its sign-off.

The layout checks take the routed DEF of the base variant unless told
otherwise:

===================== ================================================================
Variable              Default
===================== ================================================================
``CHECK_DEF``         ``build/flow/results/ihp-sg13g2/yasp_chip/base/6_final.def``
``CHECK_CHAINS``      ``build/flow/reports/ihp-sg13g2/yasp_chip/base/scan_chains.rpt``
``CHECK_SIGNOFF_RUN`` ``build/signoff/yasp_chip``, the output of ``make signoff``
``CHECK_TIMEOUT``     1800 s for each run
===================== ================================================================

For example, ``make check-capture CHECK_DEF=build/flow/results/ihp-sg13g2/yasp_chip/base/4_cts.def``
takes the table after the clock tree.

Link capture
------------

``scripts/capture_table.tcl`` builds the hand-over's per-lane table. It runs
in OpenROAD, one corner per session (``CORNER=slow`` or ``fast``), on the
functional constraints. The capture flops of each link pin are found from
the timing paths that start at the pin, and each is put under the clock
edge that takes it. For every pin and edge the table gives the worst setup
and hold slack over both data transitions, and the remaining window, which
is their sum. A window of 1.6 ns on an ADC pin means that the 3.5 ns of
valid data at the pins could shrink by 1.6 ns before one of the two checks
fails.

The arrival spread is the difference between the latest and the earliest
delay from the pin to its capture flop, across the data and frame pins of a
link. It is taken per corner, per capture edge and per data transition,
from the late arrivals, so the derate is alike on every pin. The two edges
are not compared with each other, because each has its own clock branch and
data delay.

Parasitics come from ``SPEF_FILE`` when it is set. Otherwise a routed layout
is extracted as the sign-off extracts it, with the sign-off's Liberty, both
from ``flow/corners.tcl`` (nominal rules, the technology LEF's via
resistance, capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one; doc/integration.rst, "Corners and sign-off"). The nominal
extraction is kept in ``build/checks/extracted_nominal.spef``, each
corner's copy in ``extracted_CORNER.spef``, and both are reused by the
clock check while they are newer than the DEF. A placed layout gets the
placement estimate and ideal clocks, which is only good for trying the
script. Note that a net named exactly like an instance (the link clock root
buffers and their outputs) reads back from SPEF as that instance's pins and
loses its parasitics, so the script renames such nets in its own session
before extracting. The sign-off does not rename them, so on those few nets
its delays can differ from these checks'.

Each session writes its rows to ``build/checks/capture_CORNER.tsv`` and then
``build/checks/capture_table.rst`` from the corners that were run on the
same DEF. ``make capture-table`` runs both corners and writes the hand-over's
table as ``doc/capture_table.rst``, with the commit and the digest of the
DEF it came from. It refuses a missing corner, rows from another DEF and a
row that does not parse, and its sentence on the acceptance rule is
computed from the rows.

Core clock
----------

``scripts/clock_report.tcl`` runs one mode and one corner per session
(``MODE=func`` or ``shift``, ``CORNER=slow`` or ``fast``), with that mode's
constraints from ``flow/``, and ``make check-clocks`` runs all four. Its
sinks are the register, latch and SRAM clock pins that a clock reaches. In
the shift mode the clock muxes hand ``core_clk`` to the link and SPI flops
as well, so ``core_clk`` has 10,707 sinks there against 9,497 in the
functional mode. A sink is timed from the clock edge that triggers it, at
its late arrival. Of the two arrivals at a clock pin, one lies within half a
period of that edge and the other comes from the opposite edge, and the
check fails on a pin where it cannot tell them apart. The insertion delay is
the latest of these arrivals from the chip's clock pin, so the pad is
included.

The input pad passes a falling edge about 0.6 ns later than a rising one at
the slow corner (0.62 ns on every clock pad). That narrows the clock's high
phase, which the sign-off's timing of every half-cycle path already takes
into account, but it is not a property of the tree. The skew is therefore
the spread of the tree delays, each sink measured from its own edge at the
pad's output (``u_pad_core_clk/p2c``). The falling edge triggers three scan
lockup latches of ``core_clk`` in the functional mode. In the shift mode it
also triggers the links' falling-edge capture flops, the SPI output flop and
five more lockup latches, 32 sinks in all. The report lists the sinks of
each edge apart, the pad's delay for each edge, and the tree delay over
every sink.

The 84 clock gates are listed with their tree delay but are not counted as
sinks. A gate's clock pin lies ahead of the flops behind it by the gate and
its branch (1.04 to 1.66 ns from the pad's output at the slow corner,
against 1.75 to 2.32 ns for the sinks of the shift mode), and the sign-off
times each gate's enable against that pin.

A last table groups the sinks of ``core_clk`` (SRAM clock pins, lockup
latches, the flops behind each clock mux, the flops behind clock gates,
each lane channel, the logic west of the position SRAMs and the rest of
the core). For each group it gives the earliest and the latest sink with
its tree delay, its depth (the cells from the pad to the pin) and its
Manhattan distance from the pad's output. The check fails if a sink's clock
path cannot be traced back to the pad through buffers, inverters, muxes and
clock gates.

The report also gives the skew over the registers alone, without the SRAM
clock pins, and for each SRAM its lead: the mean tree delay of the
registers that take its read data less the SRAM clock pin's. A level that
holds its registers to a tighter skew than every sink gives that limit as
``REGISTER_SKEW_LIMIT`` (the grade: 0.5 ns over the registers, 0.6 ns over
every sink), and one whose functional SDC is its own gives it in
``FUNC_SDC`` of ``scripts/checks.mk``.

The check fails unless the clock pins of all six SRAMs are among the sinks,
and it fails on a layout without a clock tree. The other clocks of the
functional mode are listed in ``build/checks/clock_report_MODE_CORNER.rpt``
without a limit.

The timer's own skew report is not used, since it can read far more than
the spread of the arrivals at the sinks.

On the release 1.1 layout the check reads these figures (tree skew against
the limit of 0.6 ns, insertion from the chip's pin against 3.5 ns):

====== ====== ========= =========
Mode   Corner Tree skew Insertion
====== ====== ========= =========
func   slow    0.283 ns  2.932 ns
func   fast    0.137 ns  1.222 ns
shift  slow    0.426 ns  3.204 ns
shift  fast    0.188 ns  1.345 ns
====== ====== ========= =========

The sign-off's skew figure
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off prints a figure ``clock_skew_ns`` with its clock checks and
holds it to no limit. Whole sign-off run 05 (commit ``c04369f``) gave
0.936 ns. The figure is made up as follows:

* Each timing session, one mode at one corner, lists its sinks in
  ``timing/MODE/CORNER/sta.tsv``. They are the register and latch clock pins
  that a clock reaches, without the SRAM clock pins and the clock gates.
* A sink's latency is its arrival at the edge that triggers it, less the
  time of that edge at the chip's clock pin, midway between the early and
  the late arrival. The pad is therefore included, and a falling-edge sink
  carries the pad's later falling edge.
* The figure is the largest spread between the latest and the earliest sink
  over every clock, mode and corner.

In run 05 the largest spread is that of ``core_clk`` in the shift mode at the
slow corner, over 10,701 sinks. The earliest sink is a capture flop of ADC
link A (``u_core.u_adc_rx_a.capture_rise_q[0]``, 2.022 ns), which takes
``core_clk`` through its clock mux in that mode only. The latest is the
lockup latch ``scan_lockup_1_0``, which opens on the falling edge
(2.958 ns). The table gives the spreads of ``core_clk`` recomputed from the
sink lines of run 05, with each sink's edge found as our report finds it.

====== ====== ====== ========= =================
Mode   Corner Sinks  All sinks Rising-edge sinks
====== ====== ====== ========= =================
func   slow    9,491  0.781 ns          0.372 ns
func   fast    9,491  0.327 ns          0.177 ns
shift  slow   10,701  0.936 ns          0.527 ns
shift  fast   10,701  0.410 ns          0.260 ns
====== ====== ====== ========= =================

Our report measures the same tree in another way. It takes each sink from
the pad's output at its own edge, which removes the pad's difference
between the edges. It counts the SRAM clock pins, and one of them
(``u_core.u_scan_buffer.u_set1_pos.u_macro/A_CLK``) is the earliest sink of
the functional mode. It uses the late arrivals and our own extraction.
``make check-clocks`` on the routed layout of run 05 gave these figures.

====== ====== ====== ========== ==================== =========
Mode   Corner Sinks  Tree skew  Both edges, from pin Insertion
====== ====== ====== ========== ==================== =========
func   slow    9,497   0.495 ns             0.917 ns  3.164 ns
func   fast    9,497   0.219 ns             0.381 ns  1.319 ns
shift  slow   10,707   0.570 ns             0.988 ns  3.164 ns
shift  fast   10,707   0.263 ns             0.425 ns  1.319 ns
====== ====== ====== ========== ==================== =========

The spread over both edges from the chip's pin in the shift mode (0.988 ns)
is the counterpart of the sign-off's 0.936 ns. It differs only by the six
SRAM pins, the late arrivals in place of the midpoint, and the parasitics
and Liberty files. Of it, the pad's falling edge makes 0.62 ns. Taken from
the pad's output, ``scan_lockup_1_0`` is at 2.122 ns, inside the span of the
rising-edge sinks (1.758 to 2.323 ns).

Before the shift mode was added, the report read 0.495 ns as the skew and
left out the 1,210 sinks that ``core_clk`` reaches only in the shift mode.
With them the skew is 0.570 ns at the slow corner, within the 0.6 ns of
the specification by 30 ps. Its earliest sink is the falling-edge capture
flop ``u_core.u_adc_rx_a.capture_fall_q[0]`` (1.753 ns from the pad's
output) and its latest a flop of the phase generator (2.323 ns).

Utilization
-----------

``scripts/utilization.tcl`` adds the standard cells, without fill and decap
cells, and the SRAMs, and divides by the core area of the DEF. The core is
sized for 53 % with the starting netlist. Repair, the clock tree and the
hold buffers add to that, so 50 to 60 % passes, the same window that the
floorplan check uses on the placed chip.

Current density
---------------

``scripts/ir_em_check.py`` reads the power grid analysis that the sign-off
leaves in ``CHECK_SIGNOFF_RUN/ir`` (``VDD`` and ``VSS``, each with a voltage
and a current file, in amperes) and the DEF it analysed
(``layout/final.def``). Each segment is matched with the supply wire or via
of the DEF that holds both its ends. A wire is judged by its current over
its width against the layer's DC limit in mA/um, and a via by its current
over its number of cuts. We read the kit's limits on cut layers as the
current of one cut, because the LEF's own unit (mA per square micrometre of
cut) would give a Via1 cut only 14 uA. Segments inside cell, pad and SRAM
pins are counted and reported but not judged, since their metal is the
cell's own.

The drop of each rail is printed beside the currents at the supply of the
analysed corner (1.2 V for the typical one, ``--supply`` for another). The
sign-off judges the drop itself, against the 3 % of the locked limits.

Scan shift
----------

``scripts/scan_shift_sim.sh`` writes the netlist of the DEF with OpenROAD,
takes the cell models from the kit's Liberty through Yosys, adds our own
models of the clock gate and the lockup latch
(``scripts/scan_shift_sim_cells.v``) and builds
``scripts/scan_shift_sim_tb.sv`` in Verilator. The SRAMs are empty boxes,
since shifting never reads them. The testbench holds ``test_mode``,
``scan_en``, ``rst_n`` and ``spi_cs_n`` high, clocks ``core_clk`` at 40 ns,
drives ``scan_in`` 12 ns after each rising edge and samples ``scan_out`` 5 ns
before the next. It sends a different pseudo-random pattern into each chain
and checks that 256 bits come out of ``scan_out`` after exactly the chain's
length. A broken chain is reported with its best matching delay.

The lengths come from the flow's chain report. A chain takes one cycle per
flop, and one more for each run of falling-edge flops inside it (the
capture flops of the links and the SPI output flop). Such a run takes the
bit half a cycle early, but the lockup latches on either side of it each
hold it for one more cycle. A run at the start of a chain, behind
``scan_in``, adds nothing.

Outputs after reset
-------------------

``tests/xprop_tb.sv`` runs in the simulator in four states, first on the RTL
and then on the synthesized netlist with the kit's cell models. It starts
every clock, asserts ``rst_n`` for its minimum length of 100 ns after four
link clock periods, releases it and then watches ``irq``, ``spi_miso`` and
``scan_out`` for 5 us, at every change and at every core clock edge. Any X or
Z fails the run. ``+reset_ns=N`` shortens the reset, and ``+reset_ns=0``
leaves it out, which must fail. The check needs an existing netlist, and
never starts a synthesis.

Results on the latest layout
----------------------------

The checks ran on the routed base layout, whose four chains hold 2,672 to
2,673 flops. The ``core_clk`` rows come from the routed layout of sign-off
run 05 (commit ``c04369f``):

===================== ========================================== ======
Check                 Figure                                     Result
===================== ========================================== ======
capture, slow         worst setup 0.617 ns, hold 0.774 ns        PASS
capture, fast         worst setup 0.927 ns, hold 1.349 ns        PASS
arrival spread        0.179 ns slow, 0.088 ns fast (ADC link A)  PASS
``core_clk``, slow    skew 0.495 ns func, 0.570 ns shift,        PASS
                      insertion 3.164 ns
``core_clk``, fast    skew 0.219 ns func, 0.263 ns shift,        PASS
                      insertion 1.319 ns
utilization           55.4 %                                     PASS
scan shift            2,672, 2,672, 2,674 and 2,673 cycles       PASS
outputs after reset   RTL and synthesized netlist                PASS
current density       no sign-off run with a power analysis yet  not run
===================== ========================================== ======
