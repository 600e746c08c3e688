ECO 02: a fit with no points frees its scan set
=================================================

A fit with no points (M = 0, for example a scan with link A held in reset)
is acknowledged and done by ``yasp_fit_ctrl`` in the same cycle. In
``yasp_scan_buffer`` the set went from full to fitting on the acknowledge,
and the fitting state looked for the done only from the next cycle, so the
set stayed "full or fitting" with the engine idle. ``STATUS[7]`` took the
fitting set of the fit before, a read-back request for the set was never
granted, and the set came free only when a later fit of the other set
ended, which freed both. Every product had the fault: the two-lane chip of
release 1.2, the derivative of release 2.1 and the 130 MHz grade.

Fix and test
------------

``eco/set_free/rtl.patch`` changes two lines of the scan buffer. A full
set whose fit is acknowledged and done in one cycle becomes free, and
``STATUS[7]`` takes the requested set in that cycle. A fitting set is freed
only by the done of its own fit. ``tools/eco.mk`` applies the patch to the
ECO's copy after ``eco/scan_done``, so the derivative's and the grade's
copies, which start from it, carry it too. The frozen RTL of release 1.1
and the patches of releases 1.2 to 2.1 stay as they are.

``eco/set_free/bench.patch`` extends the run ``link_reset``: two scans with
link A held in reset, the first on set 0 and the second on set 1, so that
``STATUS[7]`` must change. After each fit the set must read free, be named
in ``STATUS[7]``, and a read-back request for it must be granted within
10 us. On the RTL without the fix the run fails on 5 of its 443 checks::

  BENCH FAIL link_reset: first scan with link A held in reset: STATUS reads 0102, expected set 0 free after its fit with M = 0 at 325401.7 ns
  BENCH FAIL link_reset: read-back of set 0 granted (STATUS 0102) at 335676.7 ns
  BENCH FAIL link_reset: second scan with link A held in reset: STATUS reads 0108, expected set 1 free after its fit with M = 0 at 355601.7 ns
  BENCH FAIL link_reset: second scan with link A held in reset: STATUS reads 0108, expected bit 7 to name set 1 of its fit at 355601.7 ns
  BENCH FAIL link_reset: read-back of set 1 granted (STATUS 0108) at 365876.7 ns

The same run without the new checks passed on that RTL. With the fix it
passes at two lanes, at four lanes and on the grade at 7.692 ns, and every
sign-off below ran all twelve runs. The draws of the mutant check put no
mutant on the changed lines.

Two-lane chip: the ECO on release 1.1
-------------------------------------

The two-lane chip takes the fix as an ECO. Both ECOs run in one pass on
release 1.1's routed database (DEF ``987da379...``, rebuilt unchanged by
``make gds``), with the cones of both patches from the netlist of the copy
(48,044 cells). ``scripts/eco_cones.py`` reports:

============================================ ==========================================
Item                                         Count
============================================ ==========================================
register inputs whose next state differs     8: the three of ``scan_done`` and
                                             ``u_scan_buffer.state_q[0][1:0]``,
                                             ``state_q[1][1:0]``, ``last_fit_set_q``
new registers                                3 (those of ``scan_done``)
gates copied from the patched netlist        405
signals taken from the layout                192
layout cells that feed only the changed pins 128
nets the patch touches                       644
============================================ ==========================================

The bounds of ``signoff/yasp_chip_eco1.toml`` follow from it as before:
``cells_added`` at most 816 (408 new cells with one repair buffer each),
``cells_removed`` at most 128, ``nets_rerouted`` at most 1,288. The
``[frozen]`` except list was written again from the change list by
``scripts/eco_frozen_except.py`` (131 names). The steps: 128 dead gates
removed and 408 cells placed, the farthest 157.7 um from its target; setup
repair at the slow corner added 8 buffers on nets that the new loads took
past the fanout limit; hold repair in functional mode changed nothing, in
shift mode it added 7 hold buffers; 782 nets were routed again with 63,832
held, and 5 antenna violations were repaired by jumpers.

Derivative and grade: new layouts
---------------------------------

The derivative (``make lanes4-gds``, 56,819 cells after synthesis by the
sign-off's count) and the grade (``make lanes4_130-gds``, 57,195) were laid
out again from their copies with their flows unchanged. The derivative's global route ends with
13 gcell edges over by 14 tracks (release 2.1: 32 tracks), the grade's with
73 edges over by one track each (first pass: 12), all with free tracks. The
grade's congestion report shows most of them along the long edges of
``u_set1_ord1`` and ``u_set0_ord3`` and on TopMetal1 over ``u_set1_ord1``,
which two nets from the upper lane channel cross. Detailed routing ended
with no violation on both.

The derivative's floorplan check now finds 2 of lane 3's registers up to
14.48 um beyond their region (release 2.1: 3 of lane 1's, 13.04 um), the
same cause, the detailed placement's improver; ``signoff/pending`` quotes
the new finding.

The grade's first layout with the fix (DEF ``eacdec1a...``) missed setup at
the sign-off's slow corner by 0.048 ns on one endpoint (``sum_kind[0]`` to
``op_quad[17]``, an ``a21oi_1`` driving 115 fF at 1.48 ns of slew). The
routed repair had read that path at +0.082 ns, before it routed its changes
again. ``scripts/routed_timing.tcl`` on the routed DEF gave the sign-off's
figure, -0.048 ns. That whole sign-off was stopped after its slack check.
The grade's route stage now ends with a setup ECO
(``flow/post_detail_route_eco.tcl``): it extracted -0.049 ns, sized 4 cells
up where they stood and read +0.123 ns, and only the changed nets were
routed again (DEF ``3bd4dfdc...``). ``signoff run --only
slack,corners,parasitics`` then gave setup +0.135 ns and hold +0.035 ns.

Grade's netlist against its RTL
-------------------------------

``make lanes4_130-equiv`` proves the grade's synthesized netlist against a
reference written from the grade's RTL by the same job as ``equiv-synth``,
with the grade's synthesis stages as hints: EQUIVALENT, 1,724 compare
points, registers free, 22 s. Handed the derivative's netlist it gave
NOT-EQUIVALENT. The grade's ``[[retimed]]`` entry then shrank from every
register of the lanes' and the phase generator's accumulators to the five
registered copies of the first-point flag, which the sign-off's RTL reading
joins into one, and the sign-off's ``rtl`` check passed with it (594 of
35,194 compare points rest on random cycles).

Sign-off
--------

Each level ran once whole with ``--record``, two at a time on their own
cores (the ECO on cores 0 to 6 from commit ``a156226``, the derivative on
cores 7 to 14 from commit ``c42a1c6``, then the grade on cores 0 to 6 from
commit ``f7a3280``).

Each ended SIGNOFF OPEN with the mutant bar the one open item (24 of 30;
its proofs still end at ``prlimit --cpu=20``, tried again). Before and
after, the earlier figures from the release 2.1 run (``runs/release_2_1.rst``)
and the grade's first pass (``runs/lanes4_130_02_first_pass.rst``):

=============================== ================= ================= ================= ================= ================= =================
Figure                          ECO before        ECO after         derivative before derivative after  grade before      grade after
=============================== ================= ================= ================= ================= ================= =================
DEF (SHA-256, first 8)          ``61d92672``      ``6ee6a668``      ``60d9a9d7``      ``fccba2f0``      ``3ee73043``      ``3bd4dfdc``
verdict, checks passed          OPEN, 29          OPEN, 29          OPEN, 28          OPEN, 28          OPEN, 28          OPEN, 28
cells after synthesis           48,065            48,044            56,748            56,819            57,359            57,195
setup, ``func``, slow (ns)      +0.396            +0.571            +0.387            +0.721            +0.065            +0.135
hold, ``func`` fast (ns)        +0.035            +0.026            +0.142            +0.117            +0.091            +0.077
hold, ``shift`` fast (ns)       +0.035            +0.026            +0.101            +0.078            +0.043            +0.035
global route overflow (tracks)  none (ECO)        none (ECO)        32                14                12                73
power, workload (mW)            42.25             42.25             38.37             38.08             41.20             41.17
IR drop VDD (%)                 0.32              0.32              0.32              0.31              0.35              0.33
DRC, LVS                        0, 25 of 25       0, 25 of 25       0, 25 of 25       0, 25 of 25       0, 25 of 25       0, 25 of 25
mutants all / control           24 / 18 of 20     24 / 19 of 20     24 / 19 of 20     24 / 20 of 20     24 / 19 of 20     24 / 20 of 20
=============================== ================= ================= ================= ================= ================= =================

The ECO's goals: 0 cells moved, 423 added (at most 816), 128 removed (at
most 128), 1,103 nets rerouted (at most 1,288); ``frozen`` passes. The
ECO's worst hold path is ``u_resampler.words_q[57]`` into the SRAM
``u_set0_ord1`` at the fast corner, +0.026 ns, in both modes; on release
1.2 an SRAM data input held +0.035 ns. The grade's worst setup path after its ECO has
+0.135 ns. Own checks on each layout: all 6 pass on the ECO's; 6 of 7 on
the derivative's, with ``lanes4-check`` open on its listed finding; all 8
on the grade's, its floorplan check and ``lanes4_130-equiv`` among them
(``core_clk`` skew in ``func`` 0.449 / 0.227 ns over every sink, 0.368 /
0.214 ns over the registers; link capture setup 0.621 ns and hold
0.911 ns at the slow corner).

The hand-off views of the ECO's and the derivative's layouts were written
again and read back by ``make handoff-check``: every reader passes, and
the readback timing lies within 10 ps of the sign-off in every mode and
corner. Their pad tables read the same as ``doc/pad_table.rst`` and
``doc/pad_table_lanes4.rst``, and ``doc/capture_table.rst`` and
``doc/capture_table_lanes4.rst`` were written again from the new layouts.

``.ci/run`` passed on a clean clone of ``39e4054`` in 3,374 s at the lowest
priority beside two sign-offs, on a clean clone of ``b483315`` in 739 s
on eight cores beside the grade's sign-off, and on a clean clone of
``25e0ef7``, the commit of the README with these figures, in 485 s alone.

What failed or was not run
--------------------------

* The grade's first sign-off with the fix (see above), stopped after its
  slack check had failed, so that the derivative could take its cores.
* Global routing overflow is not zero on the derivative or the grade.
* The grade's hand-off views, pad table and capture table are not written
  (release 3.0).
* ``make signoff`` with all four levels was not run from a clean checkout;
  each layout was built by make and each sign-off ran whole, two at a time.
