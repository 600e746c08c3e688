Synthesis run: four fit lanes against two
=========================================

The full RTL was synthesized twice from the same sources (input stamp
``6bc72c785c8c``, the working tree on top of ``3e29d6b``), once with
``FIT_LANES`` = 4 and once with 2, set by the top-level parameter in the
synthesis script. Both runs use the functional constraints at the slow
corner, four threads, and keep every register, pad and wrapper cell. Each
took about ten seconds.

Cell counts
-----------

Logic counts every cell but buffers, ties, pads and macros, as the sign-off
size check does. Registers and clock gates are part of it.

============================== ============ ============
Figure                         Four lanes   Two lanes
============================== ============ ============
all cells                      57,346       48,548
logic cells                    54,605       46,531
of which registers             11,162       10,746
of which clock gates           86           84
buffers                        2,674        1,950
ties                           2            2
signal pads, supply pads       43, 16       43, 16
SRAM macros                    6            6
standard-cell area (um2)       987,241      885,422
============================== ============ ============

Two lanes take 8,074 logic cells off, and the lanes are not the main cost.
In a run that kept the units apart the solver came to about 14,000 cells,
the resampler and the phase generator to about 9,000 each, and each lane to
about 3,500. Both counts lie well above the planned 32,000 and below the
ceiling of 96,000. Two lanes are the nearer, at 45% over the plan against
71% for four, and their standard-cell area of 0.89 mm2 is inside the 0.75 to
0.9 mm2 that the floorplan assumes, which four lanes (0.99 mm2) are not.

After this run the RTL's default was set to two lanes, and the main build
now follows it. On later sources (stamp ``d9c05e52fff3``) the same
comparison gave 56,472 cells (54,311 logic, 2,094 buffers) for four
lanes and 47,948 cells (46,027 logic, 1,854 buffers) for two, the latter
equal to the main build.

Timing
------

Synthesis times with ideal clocks and wires estimated from fan-out, before
any repair, so these slacks are a guide to the RTL and not a layout result.
The estimate of the layout that synthesis builds against (FLOW-040) misses
the core clock by 1.14 ns with four lanes and 1.29 ns with two.

================ ============================================================ =========== ===========
Clock            Worst path (four lanes)                                      Four lanes  Two lanes
================ ============================================================ =========== ===========
``core_clk``     CORDIC ``iteration`` to ``z[15]`` in the solver              -1.138      -1.294
``adc_dco_a``    ``adc_a_data[0]`` pad to the falling-edge capture flop       -0.098      -0.098
``adc_dco_b``    ``adc_b_data[0]`` pad to the falling-edge capture flop       -0.098      -0.098
``pos_clk``      ``pos_data[0]`` pad to the falling-edge capture flop         0.902       0.902
``spi_sck``      ``rst_n`` to the reset of ``shift_q``                        4.052       4.060
================ ============================================================ =========== ===========

Total negative slack is -106.1 ns over 334 endpoints with four lanes. By
unit, the worst endpoints with four lanes are:

* solver, CORDIC: -1.14 ns. Each iteration shifts ``x`` and ``y`` by the
  iteration count in the same cycle as the add, a barrel shifter and a
  25-bit add in series.
* phase generator: -0.91 ns, ``offset`` into ``product_low``.
* fit lanes: -0.86 ns, the registered cosine into the 16 x 16 product, with
  the cosine register read by every lane of its order.
* solver, other: -0.78 ns, ``span`` into ``span_abs``.
* resampler: -0.28 ns, ``channel_q`` into ``pm_minus_p0_q``.

The link captures miss by 0.1 ns only because the clocks are ideal here:
the data pad delay counts, the clock pad delay does not. With the clock pad
and a short branch the capture flops gain about 0.75 ns. The SPI path is
the synchronized core reset, and reaches ``rst_n`` only through the reset
synchronizer's bypass multiplexer, which synthesis builds of gates with a
consensus term (see the crossings note below).

Equivalence and constraints
---------------------------

The four-lane netlist is equivalent to the RTL (equivalence checker, exit 0, mode
replace, five clocks, control rule off). The early sign-off run on it passes
``lock``, ``sdc`` and ``constrained`` in both modes and fails one item of
``exceptions``: the false path to ``scan_out`` in the functional mode matches
no path while the chains are unstitched. On the layout's placed DEF, with
the chains stitched, the same run passes all four checks.

The crossings check on the placed DEF fails on ``rst_n`` and on the soft link
resets: the bypass ``test_mode ? rst_n : sync_q`` in the reset synchronizer
is built of gates with a consensus term, through which the raw reset reaches
the flops of every domain even with ``test_mode`` held at 0. With a kit
multiplexer cell in its place, tried on a copy of the RTL, every crossing of
the functional mode passed. That copy was not stitched, so the shift mode was
searched too and its unused data inputs were reported, which does not happen
once the chains are stitched.

Placements of slightly later netlists through the layout flow, with the
scan flops swapped and the chains stitched, were checked as well, with
``scan_en`` held at 0 and ``scan_out`` taken off both sides. A direct proof
against the RTL passed for the first placement (exit 0 in 16 s). For a later
one it found no relation between the registers (exit 2), and with the reset
named it had not ended after 20 minutes. The placed netlist is therefore
proved against the synthesized netlist (exit 0, under a second), which is
proved against the RTL, and ``make equiv-placed`` does both. The first
placement's DEF passed the early sign-off (``SIGNOFF PARTIAL``, four checks
passed). No routed layout was made here, so there is no hold figure.
