Layout run 06: clock tree with the SRAMs on the register tree
=============================================================

The first tree was built by the flow's own step, with clusters of eight
and timing repaired in our post-tree hook after the constraints were read
again with the tree in place.

Cause
-----

The tree builder gave the six SRAM clock pins a short tree of their own.
At the slow corner they were clocked 0.5 to 0.9 ns before the registers,
and the tree's skew came to 1.53 ns against 0.6 allowed::

    [INFO CTS-0901]  Latency 1122.7 - 2654.6 ps, skew 1531.9 ps

Each link clock's capture flops sat on ordinary leaves of their domain's
tree, five levels from the mux, with the pad-to-mux wire buffered twice
because the placer had left the mux up to 880 um from its pad.

Fix
---

``flow/pre_cts.tcl`` takes the SRAM clock pins off the core clock before
the tree and moves each link's clock mux to the middle of its capture
flops at the pads. In ``flow/post_cts.tcl``, ``flow/sram_clock.tcl`` hangs
each SRAM clock pin on a net of the register tree near the pin, one level
above the leaves, 0.15 ns ahead of the mean register latency, and
``flow/link_clocks.tcl`` builds the capture branches: a strong buffer behind
the mux, groups of three flops on a buffer (rising) or an inverter
(falling), sized in pairs for equal branch delay, with the rest of the
domain on the tree behind the same buffer. The SRAMs' early clock helps
both their read path and the hold at their inputs.

========================================= ============= ==============
Figure (slow corner, estimated wires)     Stock tree    Own structure
========================================= ============= ==============
core_clk sinks, SRAMs included            10,707        9,494
core_clk latency                          1.12-2.65 ns  1.95-2.29 ns
core_clk skew over every sink             1.53 ns       0.35 ns
SRAM clock pins                           1.16-1.62 ns  1.95-2.01 ns
capture branch, rising minus falling      38 ps         -34 to 5 ps
worst setup / hold after repair           0.80 / 0.16   0.68 / 0.17
========================================= ============= ==============

At the fast corner the core clock's skew is 0.15 ns and the branches differ
by 2 to 17 ps. The tree with the sign-off's extraction is in run 08.

Not checked: the tree in shift mode beyond the sign-off's port check, and
the SPI tree, which the builder left as it made it.
