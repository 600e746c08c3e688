Layout checks seen to fail
==========================

Each check of ``doc/checks.rst`` was run once on an input that must fail,
through its make target, before it was trusted with a pass. The passing
runs were on the routed base layout.

Bad inputs
----------

The capture table and the clock check were given a placed DEF of the same
netlist, with placement parasitics and no clock tree. The slow corner of
the capture table then misses setup on the link pins, because with ideal
clocks nothing offsets the 0.8 ns of a falling edge through the input pad,
and the clock check fails on the unbuffered clock nets::

    FAIL: capture table, slow corner: 36 misses, worst setup -0.398 ns, hold 2.287 ns, spread 0.155 ns (limit 0.4), 46 pin edges, estimated from placement, clocks ideal (no tree)
    PASS: capture table, fast corner: worst setup 0.517 ns, hold 1.941 ns, spread 0.066 ns (limit 0.4), 46 pin edges, estimated from placement, clocks ideal (no tree)
    FAIL: clock report, core_clk at the slow corner: skew 11.506 ns (limit 0.6), insertion 23.016 ns (limit 3.5), 10732 sinks with 6 SRAMs, estimated from placement, no clock tree

The fast corner still ran after the slow one failed, and the target exited
with 2. A DEF that does not exist fails every layout check before any
figure is read::

    FAIL: capture table, slow corner: cannot load the design: ORD-0003
    FAIL: utilization: no layout build/checks/dev/missing.def

The first message read only the error code. The scripts now test the file
first and name it, as the utilization line shows.

The clock check now runs the shift mode as well. It was given three bad
inputs in that mode at the slow corner, on the routed layout of sign-off
run 05, each through the target's command for one session with
``SDC_FILE`` or ``MODE`` set. A copy of the shift constraints that gives
ADC link A's clock mux 1 ns from its ``core_clk`` input to its output makes
that link's flops late. A copy with a 4 ns shift period puts the tree's
delay beyond half a period, where the two edges at a sink cannot be told
apart. A mode without constraints stops before any figure is read::

    FAIL: clock report, core_clk in the shift mode at the slow corner: skew 1.161 ns (limit 0.6), insertion 3.907 ns (limit 3.5), 10707 sinks (32 falling-edge) with 6 SRAMs, extracted with RC x 1.11
    FAIL: clock report, shift mode, slow corner: cannot tell the edges apart at scan_lockup_1_1/GATE_N: rise 5.205275 ns, fall 2.530016 ns, half period 2.0 ns
    FAIL: clock report, test mode, slow corner: cannot load the design: no constraints flow/yasp_test.sdc for the test mode

The functional mode cannot see the slow mux, because ``test_mode`` holds it
on the link's own clock there.

The current density check was first run with no sign-off output at all, and
then on a power grid analysis of our own of the routed layout (typical
corner, default activity), in the sign-off's file format. The second run
finds rail segments of Metal1 and one TopVia1 array over the LEF's limits::

    FAIL: current density: missing build/signoff/yasp_chip/layout/final.def
    VSS    Metal1       291371    1.0880    1.00 mA/um      4  2039.14 1081.08
    VSS    TopVia1       10603    1.6185    1.40 mA/cut     1  2153.08 457.88
    FAIL: current density: 7 segments over the limit, rails VDD and VSS against the LEF's DC current limits, build/checks/dev/irr

These figures rest on the default activity, not on the workload, so they
only show that the check reads the files and fails. The same files with
every limit raised to 100 passed.

For the scan check, the scan input of one flop in the middle of chain 1
(``u_core.u_fit.u_solver.queue[1][41]``) was tied to its own output in a
copy of the routed DEF::

    chain 1: 128 of 256 bits wrong after 2672 cycles, its length; best match after 0 cycles with 128 wrong
    FAIL: scan shift: 1 of 4 chains broken

The four-state check fails on the RTL and on the synthesized netlist when
the reset is left out (``XPROP_ARGS=+reset_ns=0``), and without a netlist::

    FAIL: unknown outputs: 576 times in 5000 ns after a reset of 0 ns (rtl)
    FAIL: unknown outputs: no netlist build/synth/none.v

Chain lengths
-------------

The first scan run on a placed layout failed chain 2 with half its bits
wrong, while chains 0, 1 and 3 passed. Probing single flops of the chain
showed that each run of falling-edge flops inside it (the position link's
and ADC link B's capture flops) costs one cycle more than its flop count.
The lockup latch in front of the run is transparent while its own clock is
low, so the falling-edge flop takes the bit that the latch held through the
high phase, and the latch behind the run holds for a whole cycle too. A
small circuit of one flop, latch, falling-edge flop, latch and flop gave the
same four cycles in Verilator and in Icarus Verilog. The chain report counts
flops, so the script now adds one cycle for each such run, and chain 2 of
the routed layout passes at 2,674 cycles for 2,672 flops.

========= ====== ==================== ==========================
Chain     Flops  Falling-edge runs    Shift length, cycles
========= ====== ==================== ==========================
0         2,672  0                    2,672
1         2,672  0                    2,672
2         2,672  2                    2,674
3         2,673  0                    2,673
========= ====== ==================== ==========================

A tester must use these lengths, not the flop counts.

The first run also lost the first bit of chain 3, whose chain starts with
falling-edge flops, because the clock started low and its first falling
edge came half a period late. The testbench now starts the clock high.

Layout stages and the pad table
-------------------------------

The digest of each layout stage's inputs (``make layout-inputs``) was run
with a stage input named that does not exist, and stopped the flow::

    layout input flow/none.tcl is missing
    make: *** [tools/layout.mk:41: layout-inputs] Error 1

``scripts/pad_order.py`` was given a file that is not a DEF and stopped
with ``pad_order: ... is not a DEF with units and a die area`` (exit 1),
and before the special nets were read it stopped on the first signal pad
with ``pad u_pad_adc_a_data_0 carries no chip pin``.

Capture table document
----------------------

``make capture-table`` writes the committed capture table from the rows
that the two corner sessions leave behind. Its last step was given bad rows
of the routed layout's two corners, in a folder of their own, before the
committed table was written. A copy of the slow rows cut in the middle of a
number, one cut in the middle of a line, one without its last ten lines, a
missing fast corner and fast rows stamped with another DEF were each
refused, and no table was written::

    FAIL: capture table document ...: line 34 of .../cut/capture_slow.tsv does not add up: slack adc_b adc_b_data[6] fall 0.837995 0.792851 1.630
    FAIL: capture table document ...: line 35 of .../cut/capture_slow.tsv does not parse: slack adc_b adc_b_dat
    FAIL: capture table document ...: .../lines/capture_slow.tsv lacks spread rows of link adc_a
    FAIL: capture table document ...: the fast corner is missing (.../missing/capture_fast.tsv)
    FAIL: capture table document ...: .../stale/capture_fast.tsv was not made from build/handoff_src/6_final.def as it is now

Fast rows with the hold slack of ``pos_data[2]`` on the falling edge set to
-0.120 ns gave a table that says so, and the step failed::

    The acceptance rule is not met: 1 pin edges have negative setup or hold
    slack (pos_data[2] fall (fast)).
    FAIL: capture table document ...: 46 pin edges, 1 slack misses, 0 spread misses

Through make, with a DEF that does not exist, both corners and the table
failed, and the target exited with 2.

Fit lanes in their channels
---------------------------

``scripts/check_floorplan.tcl`` (``make layout-check``, in CI) now also
holds each fit lane's registers to the lane channel of its order. On the
placed DEF of the layout trial before the lane regions (netlist of
``2d24b4e``, floorplan of run 10, ``runs/layout_12_lanes_and_gap.rst``) it
failed::

    FAIL: 376 of 696 registers of fit lane 0 lie outside the upper lane channel
    FAIL: 681 of 696 registers of fit lane 1 lie outside the lower lane channel
    check_floorplan: 2 violations

On the placed DEF of commit ``6545758`` it passed with all 696 registers
of each lane in its channel.

Every check in one run
----------------------

``make checks`` was run with ``CHECK_DEF``, ``CHECK_CHAINS`` and
``CHECK_SIGNOFF_RUN`` naming files that do not exist. Each check ran to its
own verdict, the four-state check passed on the RTL and the netlist, and
the target failed at the end with the five that failed::

    FAIL: capture table, slow corner: cannot load the design: no layout build/none.def
    FAIL: clock report, func mode, slow corner: cannot load the design: no layout build/none.def
    FAIL: utilization: no layout build/none.def
    FAIL: current density: missing build/none/layout/final.def
    FAIL: scan shift: cannot read build/none.def
    FAIL: own checks: check-capture check-clocks check-utilization check-ir-em check-scan

(Every corner and mode of the capture and clock checks printed its own
line; one of each is shown.)

SRAM clock hook
---------------

``flow/sram_clock.tcl`` was run after ``flow/pre_cts.tcl`` on the placed
chip, which has no clock tree. It stopped at its first query with
``FLW-0064 No register of the core clock has a clock arrival within half a
period, so there is no clock tree to hang the SRAM clocks on``. Its second
stop, a tree with no buffer that has room for the pin (``FLW-0065``), has
not been seen to fire.

Congestion map
--------------

``scripts/congestion_map.py`` stopped on a congestion report whose entry
it could not parse (``congestion_map: /tmp/bad.rpt could not be read``,
exit 1).

Not checked
-----------

The lockup latch model lags its output by 1 ps so that a flop capturing on
the edge that opens it takes the old value; the scan run does not check
timing, which the sign-off's shift mode does.
