Layout run 07: global routing overflow at the position SRAMs
============================================================

The first global route of the placed and clocked chip ended with 486 tracks
over the adjusted capacity on 309 gcell edges, all of them with free tracks
left, but well short of a clean start for detailed routing::

    [INFO GRT-9010] 309 gcell edges exceed the adjusted capacity by 486 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1512.0, 1008.0) (1540.8, 1036.8) um: 102% of what detailed routing can fill

Cause
-----

The congestion report put nearly all of it on vertical edges at both ends
of the 100 um gap between the position SRAMs and the bank, where the gap
opens into the routing slot (x 1,250 to 1,400 um, y 1,000 to 1,100 um and
1,450 to 1,500 um). The nets there run between the fit control and solver
in the slot and the logic south and north of it: the position SRAMs block
Metal1 to Metal4 across the middle of the slot, so every such wire east of
them squeezes through the gap. A smaller remainder sat at the east end of
the 58 um channel between the two position SRAMs, where their pin wires
leave it.

Fix
---

The floorplan keys were changed, one cause at a time, judged at global
route. The layers above Metal3 first got the router's adjustment of 0.15
(``flow/pre_global_route.tcl``, the router only, so that placement stays
as it was). Metal2 stays at 0.65 for the detailed router's pin access;
0.5 there was tried once and cut the overflow by half without curing it.
Then the gap was thinned out by partial blockages at its two mouths (40 %
density), widened from 100 to 150 um, and the channel between the
position SRAMs widened from 58 to 80 um.

========================================= ================= ================
Run                                       First routes      After repair
========================================= ================= ================
as placed, Metal4 to TopMetal2 at 0.3/0.5 17,367 tracks     486 on 309 edges
router at 0.15 above Metal3               15,989            280 on 167
and Metal2 at 0.5 (not kept)              15,353            124 on 83
partial blockages at the gap's mouths     12,246            164 on 97
gap of 150 um                             13,991            15 on 15
channel of 80 um between position SRAMs   11,721            1 on 1
========================================= ================= ================

The last line is the layout that was routed. The floorplan check
(``make layout-check``) still passes, with the short channel at 80.82 um
and the slot at 477.72 um. Timing at global route, on estimated wires:
setup +0.679 ns (slow, a link capture), core clock +0.992 ns, hold +0.171
ns slow and +0.100 ns fast.

Not checked: whether detailed routing would also have closed with the
overflow of the first layouts, which it may well have, since every edge
over the adjusted capacity still had free tracks.
