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
follows the design. For the two-lane netlist of 47,948 cells the numbers
are:

============================== ==============
Item                           Value
============================== ==============
standard cells (10,689 flops)  876,368 um2
scan twins, added area         155,153 um2
SRAMs (4 x 512x64, 2 x 512x32) 759,849 um2
core area at 53 %              3,379,944 um2
square root                    1,838.46 um
core side (61 x 30.24 um)      1,844.64 um
starting utilization           52.6 %
core margin                    362.88 um
die side                       2,571 um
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
routing slot between pairs    rest of the core side   477.72 um
east channel                  bank to east core edge  40.16 um
position SRAMs                ``u_set0_pos`` R0 over   2 x 191.34 um
                              ``u_set1_pos`` MX,
                              300 um west of the bank
short channel                 between their pin edges 80.82 um
============================= ======================= ==============

The lane channel is 300 um rounded up to whole rows, so both pairs get the
same channel. Each pair is flush with its core edge, and the routing slot
takes the rest of the core side (1,844.64 - 2 x 683.46 um). The script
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

The position SRAMs block the lower four metals across the middle of the
routing slot, so the wires between the slot and the logic south and north
of it pass through the gap between them and the bank. The sums of both lane
channels take the same way to the solver's read multiplexer, which the
placer puts at the west end of the slot. The gap is 300 um wide, and at
both of its ends a partial blockage holds the cells to 40 % density. With a
gap of 100 um and no partial blockages, global routing overflowed at these
ends (layout run 07), at 150 um by about 300 tracks and at 300 um by 20
(layout run 12).
The short channel between the position SRAMs is 80 um, since their pin
wires leave it at its ends.

After placing the SRAMs, the script checks their orientations, the east
channel, the bank's alignment, the halos, the manufacturing grid, the slot
height and the density left for the cells, and stops the flow on any
violation. For the two-lane netlist they need a density of 0.44 in the area outside
SRAMs and keep-outs, against a placement density of 0.60.

Fit lanes
---------

Each order's fit lanes are placed in the lane channel of its own SRAM pair,
lane 0 (first order) in the upper channel and lane 1 (third order) in the
lower one, so that the 64-bit read words of a pair never leave its
channel. ``flow/lane_regions.tcl`` makes a region for each order before
global placement. Its members are the lanes' own cells and all the logic
that feeds only that order's lanes, found by walking back from the lanes'
registers to the next registers (about 4,300 cells and 77,000 um2 per
order). The region spans the channel from 25 um inside its west end to the
bank's east edge and stays 50 um clear of both pin edges, which leaves a
strip along each SRAM for its read and write registers and the hold buffers
of its inputs. About 150 cells feed both orders, such as the decoding of
the channel select, and stay free.

The regions are removed after global placement
(``flow/lane_regions_remove.tcl``), because legalisation pushes every cell
that is not a member out of a region, and the buffers that repair adds
later are members of none. The lanes then stay where global placement put
them, give or take the legalisation. Without the regions the placer left
half of each lane in the routing slot and the 64-bit words wrapped round
the west end of the SRAMs, where global routing overflowed (layout run 12).

The phase generator and its cosine and sine registers are not held. The
placer puts the phase generator in the slot, between the two channels, and
its cosine and sine registers in the slot's east half (x 1,840 to 2,000 um
in layout run 12), from where each 16-bit word crosses one SRAM on the top
metals to its lane.
A region for the solver's read multiplexer, in the slot or in the gap, made
global routing worse (layout run 12), so it is left to the placer.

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
along the upper half, and the core clock's run comes last. Its first flop
is taken to the head of the chain, so that every chain starts on the core
clock's tree: the flow times ``scan_in`` in functional mode only, where a
first flop on a link or SPI tree has another clock and its hold in shift
mode would go unrepaired. A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high, clocked by the previous flop's
clock) sits between two runs, which also covers a change from the rising to
the inverted link clock branch. The last flop of a chain is never a
synchronizer's first stage. ``scan_en`` drives the scan enables through a
buffer tree of at most eight loads per buffer, built by location, and
``scan_chains.rpt`` in the flow's report folder lists the chains.

======= ====== ============== ===========
Chain   Flops  Lockup latches Clock trees
======= ====== ============== ===========
0       2,672  0              1
1       2,672  4              4
2       2,672  5              5
3       2,673  3              3
======= ====== ============== ===========

Clock tree
----------

The core clock tree is built by the flow's tree builder with clusters of
at most eight loads, the cells' fanout limit. The six SRAM clock pins are
taken off the clock before the tree is built, because the builder would
otherwise give them a short tree of their own, about 0.9 ns ahead of the
registers. Once the tree stands, ``flow/sram_clock.tcl`` hangs each SRAM
clock pin on the tree net, among all buffers of the core clock with room
for a load, whose arrival at the pin comes nearest 0.05 ns ahead of the
mean register latency. The small lead gives the SRAM read path a little
more time. With a lead of 0.15 ns the SRAMs were the earliest sinks of the
chip.

The tree builder prices wires from the placement. On the release 1.0
layout the tree's skew over the functional sinks was 0.27 ns there, 0.54 ns
on the global routes and 0.56 ns after detailed routing, because the
routes take most of the tree to the faster upper layers while a few
branches with small buffers and long wires get slower
(``runs/layout_13_core_clock.rst``). The tree is therefore evened out on a
first global route, before the flow's own global route and repair
(``flow/clock_balance.tcl``, run from ``flow/pre_global_route.tcl``). The
latest sink's path is followed up to its clock gate or the pad, and every
buffer on it whose whole subtree is later than the median sink becomes the
strongest buffer. This is repeated until the latest sink is within 0.15 ns
of the median or its path has no buffer left to change. The branch behind
the resampler's words gate needs it most, since its 128 flops lie along
the whole SRAM bank.

In the shift mode ``test_mode`` sets the four clock muxes to ``core_clk``,
and the link and SPI flops behind them join the core clock on trees that
were balanced for their own clocks. In the same hook,
``flow/shift_clock_legs.tcl`` moves each mux's ``core_clk`` input to the
tree net that brings those flops best into the core tree's window, judged
on the global routes with ``test_mode`` high, with a small price on the
length of the new wire. The functional mode never passes this input.

On the release 1.1 layout the tree skew of ``core_clk`` is 0.283 ns in the
functional mode and 0.426 ns in the shift mode at the slow corner (0.137
and 0.188 ns at the fast corner), against a limit of 0.6 ns, and the
latest sink is 3.20 ns from the chip's clock pin, against 3.5 ns
(``doc/checks.rst``).

Each link clock drives its capture flops from branches of its own, built by
``flow/link_clocks.tcl`` after the tree. The clock mux is moved next to the
link's clock pad before the tree, and a strong buffer behind it drives the
rest of the domain's tree and the capture branches: a buffer for each group
of three rising capture flops and an inverter for each group of three
falling ones. The buffer and inverter sizes are chosen in pairs so that
both branches take the same time, within 40 ps at either corner. The pad
passes a falling clock edge about 0.6 ns later than a rising one at the
slow corner, so the falling capture flops are clocked that much later.
The sign-off holds the capture flops to within 0.6 ns of the mean clock
arrival of their whole domain, so the script starts both branches later,
with buffers in front of them, until the two groups straddle that mean.

The data side is matched too. Hold repair buffers only the link data pins
that need it, so on the layout of commit ``a984562`` one data pin of ADC
link B reached its falling capture flop 0.6 ns ahead of the others at the
slow corner. ``flow/capture_data.tcl`` measures the delay from each link
pin to each of its capture flops and puts delay cells in front of the
flops that are more than 0.1 ns early, after the repair behind the tree
and again after the router's own repair (``flow/post_global_route.tcl``).

Routing, seal ring and fill
---------------------------

Signals use Metal2 to TopMetal2. For global routing the layers above
Metal3 keep 85 % of their tracks, and Metal2 and Metal3 keep 35 % and 50 %,
so that the detailed router can reach the cell and SRAM pins. The bond pads
only abut their pads' pins, so ``flow/bond_straps.tcl`` joins each pair by
a TopMetal2 strap, without which extraction stops on the pad nets as open.
After detailed routing, ``flow/routed_repair.tcl`` extracts the routed
nets, repairs every net that comes within a fifth of its slew or
capacitance limit and routes the changed nets again. The detailed router
can take a net far round congested gcells, and one net behind a weak gate
left global routing at 64 % of its slew limit and broke it once extracted
at the slow corner.

The seal ring and the fill are added to the final GDS by
``scripts/seal_and_fill.py``, which KLayout runs with the kit's device
library. The seal ring covers the outer 70 um of the die. Fill goes
inside it, off the pads and bond pads, and off the SRAMs on the layers
that the SRAMs use (Metal1 to Metal4). Open ground takes 4 um metal squares
on a 6 um pitch. Between the wires of the core, where a lattice rarely fits,
the fill is drawn from the free space itself: 0.44 um from drawn metal, cut
into pieces of at most 5 um by a grid of 0.46 um lanes, and kept only where
a 1 um square fits. The top two metals take larger squares, and Activ
squares with GatPoly bars go only where no cell stands, since no device
layer may lie over a cell.

Four-lane derivative
--------------------

The four-lane derivative ``yasp_chip_lanes4`` is laid out by the same hooks
with its own configuration, ``flow/config_lanes4.mk``, which includes the
chip's and adds the settings below. Unset, each of them leaves the chip's
floorplan as it was, so the two-lane layouts rebuild unchanged.

Core and die
~~~~~~~~~~~~

``flow/floorplan.tcl`` sizes the derivative's core from its own netlist of
56,770 cells, with the same rule. The floorplan check prints this
derivation from the floorplan log of every layout and holds the die to the
locked die-area goal of its level:

============================== ==============
Item                           Value
============================== ==============
standard cells (11,236 flops)  982,167 um2
scan twins, added area         163,093 um2
SRAMs (4 x 512x64, 2 x 512x32) 759,849 um2
core area at 53 %              3,594,546 um2
square root                    1,895.93 um (62.70 steps)
core side (63 x 30.24 um)      1,905.12 um
starting utilization           52.5 %
core margin                    362.88 um
die side                       2,631 um
die area                       6,922,161 um2 (goal: at most 6,922,161)
============================== ==============

The side rounds to 63 steps from 62.5 to 63.5 steps, so the netlist can
grow by about 44,000 um2 before the die grows; a smaller netlist gives a
smaller die. The pads keep their order and sides, at fractions of each edge,
so their pitch follows the larger die.

Lane channels and slot
~~~~~~~~~~~~~~~~~~~~~~

The bank keeps its structure. With 63 steps the two lane channels and the
slot share 1,905.12 - 4 x 191.34 = 1,139.76 um. Each channel holds both
lanes of its order, each in a region of its own during global placement
(``flow/lane_regions.tcl``): lane 0 of an order (colors 0 and 1, SRAM bits
0 to 31) under the west half of the pin edges, from 25 um inside the
channel's west end to the SRAMs' middle, and lane 1 (colors 2 and 3, bits
32 to 63) under the east half. A region keeps 50 um from both pin edges, as
on the chip, for the SRAMs' own registers and hold buffers. Its members are
the lane's cells and the logic that feeds only that lane, scan flops
included; 134 cells feed more than one lane and stay free.

The channel height follows from the regions' areas. At the first placement
the four regions held 61,980 to 62,584 um2 each (3,852 to 3,917 cells), with
the per-lane copies of the cosine and sine registers. For a region density
of about 0.55 in the 367.2 um wide west half this needs
62,000 / (0.55 x 367.2) = 307 um of region, or a channel of 407 um with
the 2 x 50 um clearances. The channel is set to 400 um (LANE_CHANNEL),
402.12 um in whole rows, which gives regions of 302.1 um at densities of
0.56 (west halves) and 0.53 (east halves), under the limit of 0.62
(LANE_REGION_DENSITY) that ``flow/lane_regions.tcl`` and the floorplan
check enforce, and leaves a slot of 334.08 um. A channel of 420 um (regions
at 0.47 to 0.50, slot 296 um) was the first placement's; its global route
overflowed by 48 tracks at the slot's and channels' west corners, and the
taller slot of the 400 um channel took part of it (layout run lanes4-01).

Corners
~~~~~~~

Four lanes carry twice as many lanes' sums to the solver as two. Global
routing of the derivative's placements overflowed where wires turn round
the bank's west corners, at the slot's two west corners in particular,
where the phase generator and the solver crowd the slot's mouth, and at
the east mouth of the short channel between the position SRAMs. The
derivative therefore thins the cells there with partial blockages
(``flow/macro_place.tcl``): to 25 % within 120 um west of each corner of
the lane channels, over 60 um of height, and within 120 um east of the
position SRAMs (CORNER_DENSITY, CORNER_REACH), and to 10 % within 180 um
west of the slot's two corners, over 90 um of height (SLOT_CORNER_DENSITY,
SLOT_CORNER_REACH). The gap of 300 um between the position SRAMs and the
bank, the short channel of 80 um and the mouth blockages stay as on the
chip.

With these settings the global route of the derivative's first build of
this placement ended with 6 gcell edges over their adjusted capacity by one
track each. The built layout has the same placement, but the scan mending
and the repairs behind the tree changed a few nets, and its global route
ends with 31 edges over by 32 tracks in all, every one of them with free
tracks, against 22 tracks on the two-lane chip; the figure of zero that
the plan asks for was not reached. The overflow moves by up to about 50
tracks between layouts that differ only slightly (layout run lanes4-01), so
it is judged on the layout that is built, which the detailed router
finishes with no violation.

Lane registers
~~~~~~~~~~~~~~

The regions end with global placement, as on the chip. On the built
placement with the scan set fix the floorplan check finds every register of
lanes 0, 1 and 2 in its own half-channel, and 2 of lane 3's 488 registers
up to 14.48 um beyond its region, 4.5 um beyond the 10 um that the check
allows for legalisation (on release 2.1, 3 of lane 1's at 13.04 um). This is left as a finding of the check: a split of the
regions with a gap of 10 um each side of the middle kept the registers on
their halves but gave a global route with 29 tracks of overflow.

130 MHz grade
-------------

The grade ``yasp_chip_lanes4_130`` keeps the derivative's structure and
settings (``flow/config_lanes4_130.mk``) and changes four things, each
unset on the other levels.

Core and die
~~~~~~~~~~~~

``flow/floorplan.tcl`` sizes the grade's core from its own netlist by the
same rule. At the RTL freeze the netlist derives the same outline as the
derivative's:

============================== ==============
Item                           Value
============================== ==============
standard cells (11,244 flops)  988,768 um2
scan twins, added area         163,209 um2
SRAMs (4 x 512x64, 2 x 512x32) 759,849 um2
core area at 53 %              3,607,220 um2
square root                    1,899.27 um (62.81 steps)
core side (63 x 30.24 um)      1,905.12 um
starting utilization           52.7 %
core margin                    362.88 um
die side                       2,631 um
die area                       6,922,161 um2
============================== ==============

The locked limits of the grade carry no die goal, so the goal of at most
6,922,161 um2 stands in its sign-off configuration, and the floorplan check
reads it from there.

SRAM read registers
~~~~~~~~~~~~~~~~~~~

At 7.692 ns an SRAM's clock-to-output of about 6.8 ns leaves about 0.7 ns
for the read data's wire, the register's setup and the clock's variation.
Before global placement ``flow/sram_read_registers.tcl`` puts each register
that takes an SRAM's read data 12 um outside the SRAM's pin edge, in line
with its pin, and holds it there, so that the placer brings its loads to
it; ``flow/sram_read_registers_release.tcl`` releases the 320 registers
after global placement and legalisation puts each into a free site nearby.
The floorplan check requires each of them within 40 um of the pin edge,
which covers the halo of 10 um and the rows that legalisation takes, and
within 60 um of its pin along the edge, where the registers crowd at pins
that lie closer together than a register is wide. On the built placement
one register stands 40.6 um beside its pin.

East channel
~~~~~~~~~~~~

The grade's first placement moved the phase generator and the read-port
multiplexers further east in the slot than on the derivative, and the wires
between the upper lane channel and the slot then passed the bank's east
end, where global routing overflowed on 195 gcell edges of Metal2 in the
40 um east channel. The grade widens the east channel to 60 um
(EAST_CHANNEL), which moves the bank and the position SRAMs 20 um west. On
the netlist of the RTL freeze its global route then overflowed on 12 gcell
edges by one track each, 8 of them at the bank's west corners where the
lane sums pass the SRAMs' west ends (layout runs lanes4_130 02 to 04).
Thinning those corners to 15 % instead of 25 % gave 32 edges, so the
derivative's 25 % stays. With the scan set fix the same settings end
global routing with 73 gcell edges over by one track each, all with free
tracks, most of them along the long edges of ``u_set1_ord1`` and
``u_set0_ord3`` and on TopMetal1 over ``u_set1_ord1``, which two nets from
the upper lane channel cross (run record eco_02). Zero, which the plan asks
for, was not reached.

Lane registers
~~~~~~~~~~~~~~

On the derivative the three lane-1 registers that the floorplan check
found outside their half-channel were moved there by the detailed
placement's improver, after the regions had ended: global placement left
them on the region's west edge, legalisation moved them by 0.08 um, and the
improver, which may move a cell by five row heights sideways
(DPO_MAX_DISPLACEMENT of 5 1), took them 10.6 to 13.0 um further west,
towards their readers in the solver. On the grade,
``flow/lane_registers_hold.tcl`` legalises first and holds every lane
register within the improver's reach of its region's edge while it runs,
and ``flow/lane_registers_release.tcl`` frees them again. The region boxes
are kept on the design as properties when the regions are removed, so the
hold reads the same boxes that global placement used.

Setup ECO after routing
~~~~~~~~~~~~~~~~~~~~~~~

The routed repair sizes and buffers against the wires of the first
detailed route, and routing its changes again moves some wires. On the
grade's layout with the scan set fix the sign-off found one solver path
(``sum_kind[0]`` to ``op_quad[17]``) at -0.048 ns, 0.13 ns below the
repair's own figure. The grade therefore ends its route stage with a setup
ECO (``flow/post_detail_route_eco.tcl``): the final wires are extracted
again as the sign-off does it, the cells of every path within 0.1 ns
(ROUTED_ECO_SETUP_MARGIN) are sized up where they stand, without buffers
or moves, and only the nets that changed are routed again. On that layout
it sized four cells and read the path at +0.123 ns.
