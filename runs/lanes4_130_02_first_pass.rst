Layout run lanes4_130-02: the grade's synthesis, placements and first full pass
===============================================================================

The grade ``yasp_chip_lanes4_130`` was synthesized from its copy (the
derivative's sources with ``derivative/lanes4_130/rtl.patch``) and laid out
as flow variant ``lanes4_130`` at 8 threads. Each placement was judged at
global routing by the overflow that global routing reports at its end
(GRT-9010) and by the timing that the repairs behind the tree and the
global route report, and the placed timing of ``scripts/placed_timing.tcl``
(slow corner, estimated wires, ideal clocks, with scan, clock gates, the
SDC's derates and uncertainty) where it was taken. Trials 1 to 4 ran on
uncommitted states between commits ``25255dd`` and ``25b2536``; the built
layout is that of commit ``4cb55d1``.

Synthesis
---------

The frozen synthesis script reads the copy's functional SDC, so the grade
is mapped against 7.692 ns with no other setting changed; no path called
for one, since the worst placed paths were fixed in the RTL instead.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - standard cells (um2)
     - scan twins (um2)
     - estimate at the core clock
   * - derivative (release 2.1 RTL, 8.695 ns)
     - 56,770
     - 11,236
     - 982,167
     - 163,093
     - missed by 1.17 ns
   * - release 2.1 RTL at 7.692 ns (trial 0)
     - 57,434
     - 11,236
     - not laid out
     - not laid out
     - missed by 1.39 ns
   * - grade (built)
     - 57,381
     - 11,244
     - 988,768
     - 163,209
     - missed by 1.36 ns

Synthesis's own estimate is pessimistic here, as on the derivative, whose
layout closed with +0.387 ns after an estimate that missed by 1.17 ns.

Placements and global routes
----------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed core_clk WNS (ns)
     - edges over / tracks
     - setup after the global route's repair (ns)
   * - 0
     - release 2.1 RTL at 7.692 ns, derivative's settings
     - -1.767 (80 endpoints, solver fetch)
     - not routed
     - not routed
   * - 1
     - grade RTL, SRAM read registers moved after global placement
     - stopped: FLW-0091, a read net already had a placement buffer
     - none
     - none
   * - 2
     - grade RTL, read registers held at their pins through global
       placement
     - -0.169 (16 endpoints, solver ``front_channel[2]`` to
       ``linear_value``)
     - 313 / 316, 195 of them at the bank's east end
     - +0.051 (SRAM read)
   * - 3
     - as 2, east channel 60 um, lane registers held through the
       placement improver
     - not taken
     - 12 / 12
     - +0.084 (SRAM read)
   * - 4
     - as 3, bank corners thinned to 15 % instead of 25 %
     - not taken
     - 32 / 35
     - not read
   * - 5
     - as 3, built to GDS
     - as 3
     - 12 / 12
     - +0.084

Trial 0 set the RTL patch: its 80 failing endpoints were the solver's
fetch from ``step`` through the decode of the sum kind. With the kind
registered from the next step and the first-point flag copied at each
accumulator (trial 2), the worst placed core path is -0.169 ns, within the
5 % of the period (-0.385 ns) that the plan allows, and the SRAM reads
read +0.361 ns with the registers at the pins. The link inputs miss by
0.292 ns on ideal clocks, as on the derivative, until their capture
branches are built.

In trial 2 the phase generator and the read-port multiplexers sat further
east in the slot than on the derivative, and the wires from the upper lane
channel into the slot passed the bank's east end in the 40 um east
channel, where Metal2 overflowed on 195 gcell edges. The 60 um channel of
trial 3 took that overflow away; the 12 edges left are over by one track
each, 8 of them at the bank's west corners where the lane sums pass the
SRAMs' west ends, all with free tracks. Thinning those corners harder
(trial 4) moved the placement and gave 32 edges, so it was not kept. The
plan's zero was not reached.

Placement repeats exactly at 8 threads: trial 5 rebuilt trial 3's global
route edge for edge.

Routing and the routed repair
-----------------------------

The routed repair ran on the sign-off's corners (``flow/corners.tcl``) with
the derivative's margins of 0.05 ns: ``repair_design`` found 6 slew and 18
capacitance violations on the extracted wires and inserted 16 buffers,
after which the worst setup slack was -0.809 ns; ``repair_timing`` sized 10
cells to reach +0.064 ns, and 4 hold buffers took hold from +0.039 to
+0.090 ns. Detailed routing ended with no violation, and the antenna check
with none. Final DEF ``3ee730430b9c5bc9...``, utilization 57.7 %.

The same DEF came out of ``make lanes4_130-gds`` in a fresh worktree of
commit ``4cb55d1`` with an empty build folder, in 17 minutes from the
sources to the GDS with seal ring and fill. The released levels built
beside it in that worktree to their recorded DEFs: release 1.1 to
``987da379...``, the ECO to ``61d92672...`` and the derivative to
``60d9a9d7...``.

First whole sign-off
--------------------

The grade's whole ``signoff run`` ran alone (``-j 10``, no other sign-off
on the machine) on the layout above, from commit ``4cb55d1``. It took 114
minutes, DRC ending last, and the machine's used memory peaked at
25.8 GB, sampled every 10 s, with the released levels' and the grade's
layout rebuilds above running beside it. Its verdict was SIGNOFF FAIL with
26 checks passed and four failed:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause and action
   * - sdc
     - ``scan_in`` in the functional mode: [0, 2.308] ns against the
       configuration's budget of at least 2.6 ns
     - the budget was the derivative's 30 % of 8.695 ns; the grade's
       configuration now gives 30 % of 7.692 ns (2.308 ns)
   * - rtl
     - 1,120 of 11,244 registers' next states differ, every one of them in
       the accumulators of the lanes and the phase generator
     - the sign-off's reading of the RTL merges the registered copies of
       the first-point flag, which are equal from reset on, so the
       accumulators' next states name another register than the netlist;
       the equivalence check passed (6 of 6). The accumulators are listed
       under ``[[retimed]]``
   * - mutants
     - 24 of 30 (80 %, bar 85 %)
     - six survivors, listed in ``signoff/pending`` with the tool's
       processor limit on the proofs, which still stands
   * - record
     - no row of the level in ``runs/signoff.csv``
     - the next run records

What it measured:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func
     - +0.065 / +0.809 / +0.920
     - +0.313 / +0.175 / +0.091
   * - shift
     - +12.923 / +15.245 / +16.575
     - +0.196 / +0.108 / +0.043

Setup TNS is 0 in every mode and corner. The worst setup path is an SRAM
read (``u_set0_ord3`` bit 48 into its register at the pin), and the worst
hold path the shift mode's FIFO B read-pointer synchronizer at the fast
corner. Further figures: 57,359 cells after synthesis by the sign-off's
count (the derivative's 56,748), die 6,922,161 um2, utilization 57.7 %,
power 41.2 mW in the workload at the typical corner, static IR drop 0.35 %
(VDD) and 0.33 % (VSS), DRC 0 with density, LVS 25 of 25, goals 6 of 6
(``result_cycles`` 4,893, ``result_time_margin_ns`` -4,899).

A second whole run with ``--record`` (commit ``b1e1aa8``, alone, ``-j
12``) was stopped after 14 minutes: its sdc check failed again, because the
SDC's 30 % of 7.692 ns is 2.3076 ns and the first fix had set the budget to
2.308 ns. The budget is now 2.307 ns, which an sdc run of its own passed
(24 of 24), and the whole run with ``--record`` was started again from
commit ``02a8394``.

Recorded whole sign-off
-----------------------

The whole run with ``--record`` from commit ``02a8394``, alone on 12
cores, took 111 minutes and ended SIGNOFF OPEN with 28 checks passed and
one open, the mutant bar, which ``signoff/pending`` lists. The sdc check
passed 24 of 24 and the rtl check 7 of 7, with 590 of 35,126 compare
points resting on 20,000 random cycles rather than a proof (the lanes'
products, as the check's note says). Its slack, power, IR drop, DRC, LVS
and goals are those of the first run above, on the same layout. The
machine's used memory peaked at 24.4 GB, sampled every 10 s, with CI
running on three other cores during its first 23 minutes. The run wrote
the level's figures to ``runs/signoff.csv``.

Own checks
----------

Every own check ran on the routed layout and passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, ``func``, slow / fast
     - skew over every sink 0.392 / 0.191 ns (0.6), registers alone 0.365
       / 0.172 ns (0.5), insertion 2.659 / 1.136 ns (3.3)
   * - clock report, ``shift``, slow / fast
     - 0.478 / 0.241 ns over every sink and over the registers, insertion
       2.783 / 1.192 ns
   * - capture table, slow / fast
     - worst setup 0.608 / 0.920 ns, hold 0.910 / 1.386 ns, spread
       0.099 / 0.049 ns (0.4), all 46 pin edges
   * - utilization
     - 57.7 %
   * - IR drop and current density
     - both rails within the LEF's DC current limits
   * - scan shift
     - four chains of 2,812 cycles each
   * - four-state check
     - ``spi_miso``, ``irq`` and ``scan_out`` known after reset, RTL and
       netlist
   * - floorplan check
     - PASS with no finding: every lane register in its half-channel,
       every SRAM read register within 40 um of its pin edge

The SRAMs' clock pins keep the flow's lead of 0.05 ns at the tree and no
further offset. Measured against the mean tree delay of the registers that
take each SRAM's read data, the lead is -0.066 to +0.221 ns at the slow
corner and -0.031 to +0.076 ns at the fast one; ``u_set0_ord3`` is the one
clocked after its registers, and its read path is the worst setup path.

Not reached
-----------

* Global routing overflow of zero: 12 gcell edges over by one track.
* The memory peak of the grade's sign-off with nothing beside it: the
  sampled peaks of 25.8 and 24.4 GB include the layout rebuilds and CI
  that ran on other cores.
