Layout run 12: fit lanes in their channels, a wider gap
=======================================================

Global routing of every layout so far ended with overflow that detailed
routing then cleared: 303 tracks on the layout of run 10, near the lower
third-order SRAM. On the netlist of commit ``2d24b4e`` (the resampler's
delay lines renumbered) the same floorplan gave 460 tracks. Each trial
below ran from the floorplan to global routing on four threads, in a flow
variant of its own, and each figure is the overflow that global routing
reports at its end (GRT-9010, tracks over the adjusted capacity).

Cause
-----

The congestion reports list the nets in each overflowing gcell, and the
placed DEF shows where their cells sit. Three things crowded the bank's
west side:

* The placer did not keep the fit lanes in their channels. On the layout
  of run 10 both lanes sat half in the lower lane channel and half in the
  routing slot, and 69 of the 149 read registers of the third-order SRAMs
  stood in the slot, 200 um from their pins, which face the lower channel.
  Their wires wrapped round the west end of ``u_set0_ord3``, where the
  overflow was. On the new netlist the lanes moved to the upper channel
  and the slot instead, and the overflow moved with them (before picture).
* The lane sums (120 bits for the head of each lane and 120 for the
  reference half) leave both channels at their west ends for the solver's
  read multiplexer, which the placer puts at the west end of the slot. They
  pass through the 150 um gap between the position SRAMs and the bank,
  together with every wire between the slot and the logic north and south
  of it. The gap's vertical tracks ran out at both of its ends.
* The cells in the gap were not the problem. Holding the whole gap to 30 %
  cell density pushed them to its ends and doubled the overflow.

.. image:: img/layout_12_congestion_before.png
   :width: 45 %

.. image:: img/layout_12_congestion_after.png
   :width: 45 %

Overflowing gcell edges before (netlist of ``2d24b4e``, floorplan of
run 10) and after (layout run 12), drawn by ``scripts/congestion_map.py``
from the congestion reports.

Fix
---

``flow/lane_regions.tcl`` now holds each order's lanes, and the logic that
feeds only them, in a region in its own lane channel during global
placement, and ``flow/lane_regions_remove.tcl`` removes the regions before
legalisation. The gap between the position SRAMs and the bank was widened
from 150 to 300 um (``flow/macro_place.tcl``), which moves the position
SRAMs 150 um west and leaves 303 um of logic west of them.

==================================================== ===========
Trial                                                Overflow
==================================================== ===========
floorplan of run 10, netlist of ``2d24b4e``          460
lane regions, gap 150 um                             331
lane regions, gap 150 um, whole gap at 30 % density  576
lane regions, gap 200 um                             62
lane regions, gap 250 um                             24
lane regions, gap 300 um (taken)                     20
==================================================== ===========

Detailed routing of the taken layout ends with no violation. Sign-off
``--only`` run ``l12`` on it (all groups but the bench, mutants, DRC and
LVS) passed every check but ``rtl``: setup slack +0.822 ns (run 05:
+0.711), hold +0.048 ns (run 05: +0.052), power 41.5 mW, wire length
3.61 m. The lanes' 1,394 named cells each lie in their own channel.

The last 20 tracks
------------------

What is left lies at the two west corners of the slot, where the lane sums
of each channel turn east into the slot round the corner of the bank
(``x`` 1,368 to 1,390 um, ``y`` 1,036 to 1,087 and 1,519 um). Three further
trials aimed at it, each with the 300 um gap or 250 um gap and the lane
regions:

============================================================== ===========
Trial                                                          Overflow
============================================================== ===========
gap 250 um, 60 x 60 um at both corners held to 20 % density    29
read multiplexer of the lane sums held in a region at the
slot's west end (gap 250 / 300 um)                             434 / 80
the same region in the gap, at mid-height (gap 300 um)         159
lower pair's top edge on a gcell line (lane channel 341.6 um)  26
gap 300 um without the partial blockages at the gap's ends     34
============================================================== ===========

None reached zero. Thinning the corners did not help, because the wires
there only pass. Holding the read multiplexer anywhere drew both buses
into one place. Aligning the SRAM edge moved the overflow up by a gcell.
Global routing of the taken layout therefore still ends with 20 tracks of
overflow, all with free tracks left under the adjustments, and detailed
routing clears them. With hold repaired to 0.15 ns, release 1.0 ends with
22. This stays listed in the README.

Not checked in this run: the bench, mutants, DRC and LVS, which the whole
sign-off run makes. The ``rtl`` check failed on the resampler's one-bit
delay lines, which the next commit makes packed vectors.
