Release 1.0
===========

Release 1.0 is the layout of commit ``3bcc684``, built once from a fresh
worktree with an empty build folder. That build ran, in this order,
``make signoff SIGNOFF_ARGS=--record``, ``make -k checks check-xprop``,
``make handoff``, ``make pad-table``, ``make capture-table`` and ``make
handoff-check``. It ran on eight threads and took about 60 minutes to the
sign-off's verdict, 46 of them in DRC.

The chip is **not signed off**. The sign-off ended::

    SIGNOFF OPEN yasp_chip (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

Because of this verdict the sign-off was not run with ``--release``, which
allows nothing open. The release goes ahead from this routed database, as
the requirements allow for a miss that stands in ``signoff/pending``.

Open items
----------

================================= ========================================================================
Item                              Figure and cause
================================= ========================================================================
sign-off ``mutants``, all modules 24 of 30 (bar 26); control logic 17 of 20 (bar 14) passes. The six
                                  survivors cannot be told apart at the pins (``doc/testbench.rst``).
                                  Three of them are argued equivalent, and their proofs end undecided at
                                  a processor time limit of 20 s that the configuration's ``patience``
                                  does not reach, which is a fault of the sign-off command.
own check, ``core_clk`` skew in   0.688 ns at the slow corner (limit 0.6). The clock muxes hand
the shift mode                    ``core_clk`` to the link and SPI flops, whose trees are balanced for
                                  their own clocks. Functional mode 0.573 ns. Sign-off's shift-mode hold
                                  passes (+0.091 ns).
global routing overflow           22 tracks at the west corners of the slot, all with free tracks, which
                                  detailed routing clears (``runs/layout_12_lanes_and_gap.rst``)
================================= ========================================================================

Figures
-------

Every figure below comes from this build.

=============================================== ================================
Figure                                          Release 1.0
=============================================== ================================
setup slack, ``func``, slow / typ / fast        +0.649 / +0.951 / +1.014 ns
hold slack, ``func`` and ``shift``, fast        +0.091 ns
hold slack, ``func``, slow / typ                +0.383 / +0.214 ns
link port skew, worst link (limit 0.6)          0.341 ns (``adc_dco_a``)
link capture, slow: worst setup / hold          0.813 / 0.654 ns
link capture, fast: worst setup / hold          1.006 / 1.284 ns
link arrival spread, slow / fast (limit 0.4)    0.182 / 0.067 ns
``core_clk`` skew, func, slow / fast            0.573 / 0.252 ns
``core_clk`` skew, shift, slow / fast           0.688 / 0.299 ns (slow over the limit)
``core_clk`` insertion, slow / fast             3.037 / 1.272 ns (shift mode; func 2.914 / 1.215)
sign-off ``clock_skew_ns`` (no limit)           0.999 ns
utilization (placed cells 59,976)               56.3 %
cells after synthesis                           47,903
static IR drop, VDD / VSS                       0.32 / 0.29 %
power, workload, typical                        41.8 mW
Activ / GatPoly density (minimum 35 / 15 %)     43.32 / 24.83 %
metal density, Metal1 to Metal5                 37.3, 36.3, 48.0, 48.1, 45.2 %
DRC (kit deck with density), LVS                0 violations, 25 of 25
coverage, lines / branches                      99.7 / 99.7 %
bench result latency (limit 10,000)             9,008 cycles
global routing overflow                         22 tracks
scan chains                                     2,672, 2,673, 2,673 and 2,675 flops
=============================================== ================================

The own checks passed but the shift-mode clock skew: capture table,
functional clock skew and insertion, utilization, current density, the
scan shift through the four chains and the four-state simulation of the
RTL and of the netlist.

Hold was repaired to 0.15 ns for this layout. Its worst hold path at the
fast corner, on the scan path into a lockup latch, has 91 ps, against 46
ps at a repair margin of 0.1 ns (``runs/signoff_06.rst``). The margin is
now the repair's own target, less about 50 ps between the repair's
estimated wires and the sign-off's extraction.

Views
-----

``make handoff`` wrote the views into ``build/handoff`` with a manifest of
their SHA-256 digests. The manifest names commit ``3bcc684`` "with
uncommitted changes", because ``--record`` had rewritten
``runs/signoff.csv`` in the worktree before the views were written.

========================================= ==========================================
View                                      Read back by ``make handoff-check``
========================================= ==========================================
``yasp_chip.gds`` (seal ring and fill)    KLayout: one top cell, die-sized box
``yasp_chip.lef``                         OpenROAD with the kit's LEFs
``yasp_chip.v``, ``yasp_chip_pg.v``       OpenROAD, linked (60,041 instances)
``yasp_chip_func_*.lib``,                 the timer, as a block in a board netlist,
``yasp_chip_shift_*.lib``, three corners  133 and 68 arc sets
``yasp_chip_*.spef``, three corners       the timer, every driver annotated
``yasp_chip_func.sdc``,                   copied from ``flow/``
``yasp_chip_shift.sdc``
``yasp_chip_pads.rst``                    against the LEF: 59 rows on their bond pads
========================================= ==========================================

The first ``make handoff-check`` failed on the pad table alone, because
``doc/pad_table.rst`` in the commit still had the east pads under the north
edge. It was written again from this layout by ``make pad-table`` and
committed, and the check was run again. That run wrote the views again
from the same DEF and passed every read-back, the pad table included.
``doc/capture_table.rst`` was written by ``make capture-table`` from this
layout and committed.

Not run
-------

The sign-off with ``--release``, since the chip is not signed off. The
kit's stricter antenna deck of the flow notes was not run. The hand-off
Liberty models leave out the 5 % derate, so the link and scan pins are
judged on the netlist with SPEF (``doc/integration.rst``).
