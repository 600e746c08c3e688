Layout run lanes4-01: the derivative's first placements and their global routes
================================================================================

The four-lane derivative ``yasp_chip_lanes4`` was first placed from its
synthesized netlist and judged at global routing, before any detailed
routing, by the overflow that global routing reports at its end (GRT-9010:
gcell edges over their adjusted capacity, and by how many tracks) and by
the placed timing of ``scripts/placed_timing.tcl`` (slow corner, estimated
wires, ideal clocks, with scan, clock gates, the SDC's derates and
uncertainty). Each trial ran from the floorplan to global routing in a
flow variant of its own, with the trial's settings on make's command line
over ``flow/config_lanes4.mk``.

Sources: trial 1 on the derivative's sources with ``FIT_LANES`` = 4 alone
(commit ``46f2c27``, 56,653 cells); every later trial on commit ``0d4686e``
(56,770 cells, with a copy of the cosine and sine registers per lane). The
flow scripts are those of commits ``50dfbf3`` to ``418518c``; each knob
below is unset on the chip.

First placement and the register copies
---------------------------------------

Trial 1 had 420 um lane channels (a slot of 296 um) and no thinning. Its
worst placed core clock paths were the lane products, from the phase
generator's shared registers to the far lanes:

====================================================== ==========
Path (slow corner, placed)                             Slack
====================================================== ==========
``u_phase_gen.cos_third[3]`` to lane 2's product       -0.083 ns
``u_phase_gen.cos_third[2]`` to lane 3's product       +0.092 ns
``u_phase_gen.cos_first[2]`` to lane 0's product       +0.211 ns
``u_phase_gen.sin_first[0]`` to lane 1's product       +0.454 ns
====================================================== ==========

This is the reason for the per-lane copies in ``derivative/lanes4/rtl.patch``
(commit ``0d4686e``). On the built placement (trial d) the copies feed
their lanes with +0.888 ns or more, and the lane products are no longer
among the worst paths. The worst placed path there, -1.422 ns from
``u_scan_buffer.fitting_set_q`` to ``u_phase_gen.offset[31]``, is an
unbuffered select of high fanout before any repair; after the tree's and
the global route's repair the setup slack is +0.695 ns over the repair's
margin of 0.3 ns. The link inputs miss by up to 0.385 ns on ideal clocks in
every trial, as on the chip, until their clock trees are built.

Global routes
-------------

======== ======= ============================================================ ======= ===================
Trial    Threads Settings                                                     Edges   Tracks over
======== ======= ============================================================ ======= ===================
1        8       channel 420 um, no thinning, no copies                       39      48
2        8       channel 400 um, corners at 40 % within 60 um                 28      33
3        8       as 2, slot corners at 25 % within 120 um                     17      17
a        4       as 2, slot corners at 10 % within 180 um                     9       10
b        4       as a, whole slot at 40 %                                     3,558   6,486 (stopped)
c        4       as a, corners within 120 um                                  22      22
d        4       as a, corners at 25 % within 120 um                          6       6
e        4       as d, placement density 0.55                                 13      13
f        4       as d, short channel 100 um                                   6       6
g        4       as d, gap 360 um                                             --      -- (crashed)
h        4       as d, gap 360 um, short channel 100 um                       19      19
i        4       as d, lane regions split with a 10 um gap each side          27      29
======== ======= ============================================================ ======= ===================

Every edge over its adjusted capacity had free tracks in every trial, so
no gcell edge ran out of real tracks.

What the congestion reports show:

* Trial 1 overflowed at the west corners of the slot and of the lane
  channels, by the bank's west edge, and at the east mouth of the short
  channel between the position SRAMs. The nets there are the local wiring
  of the phase generator, the solver, the register bank and the scan
  buffer, which the placer packs into the slot's mouth and round the
  corners, and clock nets; the 400 um channel gave the slot 38 um more.
* Thinning the slot's two west corners took most of the rest (trials 3 and
  a). Thinning the whole slot (trial b) pushed its logic out and the global
  route failed everywhere.
* The remaining edges sit west of the corners of the upper pair, where the
  logic above the gap ends against the thinned corners; a wider reach at
  40 % (c) left more than 25 % did (d).
* Small changes move the overflow by up to about 20 tracks (d against e, f,
  h and i), so no trial reached zero reliably. Trial d is the one built.
* Trial g stopped in ``flow/shift_clock_legs.tcl`` (``dbITerm_connect``: the
  object was destroyed) while moving a mux leg; the script is fragile on
  some placements, as its SRAM counterpart was.

Trial 3 was routed in detail (variant lanes4r): no violation after the
router's passes, and the clock report read 0.470 ns of skew in the
functional mode and 0.573 ns in the shift mode at the slow corner, which
led to the routed clock balance (commit ``f7291e2``).

Built placement
---------------

Trial d's settings are ``flow/config_lanes4.mk``, and ``make lanes4-route``
on four threads rebuilds the same placement (``3_place.def`` identical to
trial d's). The layout built on it (commit ``ba26baa``) differs from trial d
behind the tree:

* The sign-off's crossings check failed on trial d's routed layout: two
  synchronizer first stages ended scan runs ahead of lockup latches.
  ``flow/scan_run_ends.tcl`` now swaps each with its second stage behind the
  tree, ahead of the timing repair (commit ``e87f7d1``); mended right after
  global placement instead, the same swaps took the global route from 6 to
  59 tracks. A first version moved the latch to the other flop's clock leaf,
  which gave that leaf nine loads (electrical check); the latch now keeps
  its leaf.
* With those changes the global route ends with 31 edges over their
  adjusted capacity by 32 tracks, all with free tracks, west of the upper
  pair's corners, round the lower pair's west end and east of the position
  SRAMs (picture below, written by ``scripts/congestion_map.py`` from the
  layout's congestion report). Detailed routing ends with no violation.
* The routed layout missed setup by 0.188 ns at the sign-off's slow corner
  on 18 solver endpoints (``front_channel`` to ``op_quad``), where the
  flow's own extraction still showed more than 0.15 ns. The routed repair
  now repairs setup once more to a margin of 0.5 ns on the extracted wires,
  pins' paths left out (commit ``ba26baa``): 16 endpoints, 14 cells made
  larger, none moved. Sign-off run ``l4_layout3`` on that layout: setup
  +0.027 ns, hold +0.101 ns; crossings, electrical and clocks pass.
* The routed clock balance changes nothing on this layout (a round that
  made the latest sink later was undone). The clock report read, before the
  setup repair, 0.440 / 0.455 ns of skew at the slow corner (functional /
  shift), 0.169 / 0.180 ns at the fast one, and an insertion of 2.863 /
  3.067 ns.
* The floorplan check passes but for 3 of lane 1's 488 registers, up to
  13.04 um west of the channel's middle (10 um allowed), on trial d's
  placement, which the built layout keeps. Splitting the regions with a gap
  (trial i) keeps every register on its half but routes worse, so the
  finding stands.
* The release 2.0 run rebuilt this layout from a fresh worktree of commit
  ``fe9e6fd`` to the same DEF (``becaa1d0d05e82f1...``) and signed it off
  with mutants the one open item (``runs/release_2_0.rst``).

.. image:: img/lanes4_01_congestion.png
   :width: 50 %
