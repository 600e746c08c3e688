Layout run 05: two fit lanes, placed
====================================

With ``FIT_LANES`` = 2 as the chip's value, the RTL was synthesized again
(``make synth FIT_LANES=2``) and placed with the flow as it stood. The
netlist has 47,948 cells, 10,689 of them registers. Synthesis estimates a
miss of 1.33 ns on ``core_clk`` (the CORDIC iteration in the solver), which
placement and repair then closed.

Floorplan
---------

The floorplan script sized the chip from the smaller netlist:

=============================== ==============
Item                            Value
=============================== ==============
standard cells (10,689 flops)   876,368 um2
scan twins, added area          155,153 um2
SRAMs                           759,849 um2
core side (61 x 30.24 um)       1,844.64 um
die side                        2,571 um
routing slot                    479.28 um
=============================== ==============

Placed timing
-------------

Slow corner, estimated wires, ideal clocks (``make layout-timing``)::

    setup wns -0.290 ns, tns -10.267 ns (slow)
    hold wns -0.669 ns (slow)
    hold wns -0.278 ns (fast)
    standard cells 54366, 1090414 um2

=========== ========= ========= ========
Clock       WNS (ns)  TNS (ns)  Failing
=========== ========= ========= ========
core_clk    +1.106    0         0
adc_dco_a   -0.285    -5.127    18
adc_dco_b   -0.290    -5.140    18
pos_clk     +0.613    0         0
spi_sck     +6.632    0         0
=========== ========= ========= ========

As in run 04, the link misses are the capture flops seen without their
clock's pad and branch, and are left for the clock tree. The core clock
has 0.35 ns more slack than with four lanes.

Not checked here: routing and the clock tree (runs 06 to 08).
