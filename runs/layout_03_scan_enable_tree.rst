Layout run 03: scan enable tree
===============================

With the chains stitched and every scan enable wired straight to the
``scan_en`` pad, the flow's timing repair during global placement built the
fanout tree itself. It came out as chains of buffers 29 levels deep, with
2,441 buffers for 11,680 scan enables.

Cause
-----

Repair buffers a net of 11,680 loads by splitting off the critical loads
again and again, which suits a timing path but not a static enable that
must reach every flop with similar delay.

Fix
---

``flow/scan_enable_tree.tcl`` builds the tree by location right after the
stitching: the enables are split across the longer side of their spread
into groups of eight, each group gets a buffer at its centre, and so on up
to the pad. Its buffers and nets are kept from repair, since the flow's
global placement first removes every buffer that may be touched.

==================================== ============== ==============
Item                                 Repair's tree  Own tree
==================================== ============== ==============
levels from the pad to the flops     29             5
buffers                              2,441          1,669
largest fanout                       8              8
latest enable arrival (slow corner)  5.92 ns        3.83 ns
slack against the 8.695 ns bound     2.34 ns        4.43 ns
==================================== ============== ==============

The check script now requires a tree of at most eight loads per buffer from
the ``scan_en`` pad. Not checked: the tree's skew, which does not matter
for a static enable, and its delay after routing.
