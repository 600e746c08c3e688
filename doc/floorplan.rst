Floorplan
=========

The chip is a square core inside a ring of 59 pads. Four 512x64 SRAMs form
a bank along the east side of the core, and the two 512x32 SRAMs lie west of
the bank at mid height. The logic fills the west half of the core, the lane
channels between the SRAMs of each pair and the routing slot between the
pairs. The picture shows the placed chip.

.. image:: img/placement.png
   :width: 600

The floorplan is built by hooks of the layout flow: ``flow/floorplan.tcl``
sizes the core and die, ``flow/pad_ring.tcl`` places the pads,
``flow/macro_place.tcl`` places the SRAMs with their keep-outs and checks
the result, ``flow/pdn.tcl`` builds the power grid, and
``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl`` and
``flow/scan_enable_tree.tcl`` insert the scan chains.
``scripts/check_floorplan.tcl`` holds the placed layout to the rules below.

Core and die size
-----------------

The core is sized for a starting utilization of 53 %, counting standard
cells and SRAMs over the core area. Pads are left out, and every flop is
counted with its scan twin, which replaces it right after the floorplan.
The script takes the areas from the netlist at every run, so the core
follows the design. For the netlist of 58,887 cells the numbers are:

============================== ==============
Item                           Value
============================== ==============
standard cells (11,927 flops)  1,032,600 um2
scan twins, added area         173,123 um2
SRAMs (4 x 512x64, 2 x 512x32) 759,849 um2
core area at 53 %              3,708,628 um2
square root                    1,925.78 um
core side (64 x 30.24 um)      1,935.36 um
starting utilization           52.5 %
core margin                    362.88 um
die side                       2,662 um
============================== ==============

The core side is the nearest whole number of 30.24 um steps, which is 8
rows of 3.78 um and 63 sites of 0.48 um, so the rows and sites fill it
exactly. The
margin from the die edge to the core is the seal ring offset (70 um), the
bond pad (70 um) and the pad (180 um), plus at least 36.5 um for the core
power ring (16.5 um) and the wires from the pads, rounded up to the same
step so that the core corner lies on the row and site grid. The die side is
then rounded up to a whole micrometre, so the I/O rows hold whole filler
cells.

SRAM bank
---------

The 512x64 SRAMs lie flat, in their own orientation or mirrored, because
their supply pins are Metal4 bars across the short side. Only then do the
Metal5 straps of the grid cross them. All signal pins are on one long edge,
which the script reads from the LEF. Each pair has its set 0 SRAM above a
lane channel with the pins facing down (R0) and its set 1 SRAM below the
channel, mirrored so that its pins face up (MX). Both SRAMs of a pair stand
at the same x, so bit k of both sets lies at the same place along the
channel, for example ``A_DOUT[17]`` of ``u_set0_ord1`` right above
``A_DOUT[17]`` of ``u_set1_ord1``.

============================= ======================= ==============
Item                          Placement               Size
============================= ======================= ==============
upper pair, first order       ``u_set0_ord1`` R0 over  2 x 191.34 um
                              ``u_set1_ord1`` MX
lower pair, third order       ``u_set0_ord3`` R0 over  2 x 191.34 um
                              ``u_set1_ord3`` MX
lane channel in each pair     between the pin edges   300.06 um
routing slot between pairs    rest of the core side   568.44 um
east channel                  bank to east core edge  40.16 um
position SRAMs                ``u_set0_pos`` R0 over   2 x 191.34 um
                              ``u_set1_pos`` MX,
                              100 um west of the bank
short channel                 between their pin edges 58.14 um
============================= ======================= ==============

The lane channel is 300 um rounded up to whole rows, so both pairs get the
same channel. Each pair is flush with its core edge, and the routing slot
takes the rest of the core side (1,935.36 - 2 x 683.46 um). The script
stops when the slot comes out below 40 um. The east channel carries the
east pad wires past the bank to the slot.

Keep-outs
---------

Every SRAM has a 10 um halo, a hard placement blockage around it, which
leaves the router room to reach the pins. The east channel is a hard
blockage alongside both pairs, since cells there would be far from
everything they connect to. The placer tends to fill the mouths of channels
between SRAMs, where global routing then overflows, so the first 25 um of
each lane channel (at its west end) and both ends of the short channel are
soft blockages. All cells must leave the halos and hard blockages free; the
soft ones may take buffers from repair.

After placing the SRAMs, the script checks their orientations, the east
channel, the bank's alignment, the halos, the manufacturing grid, the slot
height and the density left for the cells, and stops the flow on any
violation. For the netlist of 58,887 cells they need a density of 0.45 in
the area outside SRAMs and keep-outs, against a placement density of 0.60.

Power grid
----------

The grid has a ring of 5 um on TopMetal1 and TopMetal2 around the core,
joined to the pads' supply buses, Metal1 rails along the rows, and stripes
of 2.2 um on TopMetal1 (vertical) and TopMetal2 (horizontal). The stripe
pitch of 37.8 um was set from the static IR drop of the placed chip at the
slow corner, fed at the supply pads, with 63 mW at a toggle rate of 0.1 and
no clock tree yet:

============ ========== ==========
Stripe pitch VDD drop   VSS drop
============ ========== ==========
75.6 um      1.71 %     1.99 %
37.8 um      1.19 %     1.18 %
============ ========== ==========

The limit is 3 % per rail. The clock tree will add power, so the wider
pitch leaves too little margin. With the netlist of 58,887 cells the drop
at 37.8 um is 1.21 % on VDD and 0.89 % on VSS. About a third of the drop at 75.6 um was in
the pads' supply buses and the ring, which a second core supply pair per
edge would halve.

Each SRAM gets a grid of its own: Metal5 straps of 2 um every 10 um,
alternating VDD and VSS, across its Metal4 supply bars, joined to the
TopMetal1 stripes above. The VDD straps run at 5, 25, ... 185 um from the
SRAM's lower edge, so that at least two of them cross the short ``VDD!``
bars at the pin edge in either orientation. The check script finds a via on
each of the 1,008 supply bars of the six SRAMs.

Scan
----

Every flop is replaced by its scan twin right after the floorplan, before
the grid exists, and the chains are stitched after a first global
placement. The flops are split by height into four chains of equal length,
chain 0 lowest, which matches the order of the scan pads on the east edge.
Within a chain the flops of each clock tree form one run, ordered as a
snake from east to west along the lower half of the chain's band and back
along the upper half, and the core clock's run comes last. A lockup latch
(``sg13g2_dllrq_1``, ``RESET_B`` tied high, clocked by the previous flop's
clock) sits between two runs, which also covers a change from the rising to
the inverted link clock branch. The last flop of a chain is never a
synchronizer's first stage. ``scan_en`` drives the scan enables through a
buffer tree of at most eight loads per buffer, built by location, and
``scan_chains.rpt`` in the flow's report folder lists the chains.

======= ====== ============== ===========
Chain   Flops  Lockup latches Clock trees
======= ====== ============== ===========
0       2,981  0              1
1       2,982  0              1
2       2,982  7              8
3       2,982  3              4
======= ====== ============== ===========
