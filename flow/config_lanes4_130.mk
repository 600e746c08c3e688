# Yurimaguas-ASP four-lane derivative, 130 MHz grade: the chip's flow configuration with the derivative's
# floorplan. The flow SDC is the grade's copy, with the core clock at 7.692 ns.

include $(dir $(DESIGN_CONFIG))config.mk

# The derivative's structure (doc/floorplan.rst, "Four-lane derivative"):
# each lane in a region of its own under its half of the pin edges, in a
# channel of 400 um, which leaves a slot of 340 um.
export LANE_CHANNEL = 400
export LANE_REGION_DENSITY = 0.62

# The east channel beside the upper pair is widened from 40 to 60 um. On
# the grade's first placement the wires between the upper lane channel and
# the slot overflowed global routing there by up to 2 tracks on 195 gcell
# edges of Metal2 (layout run lanes4_130 02).
export EAST_CHANNEL = 60

# Cells thinned where the derivative's first placements overflowed: to 25 %
# within 120 um west of the bank's corners at the lane channels and east of
# the position memories, and to 10 % within 180 um west of the slot's two
# corners. At 15 % the grade's global route overflowed on 32 gcell edges
# instead of 12 (layout runs lanes4_130 03 and 04).
export CORNER_DENSITY = 25
export CORNER_REACH = 120
export SLOT_CORNER_DENSITY = 10
export SLOT_CORNER_REACH = 180

# The core clock's late branches strengthened again on the extracted routed
# wires, down to 0.12 ns over the median sink, as on the derivative.
export ROUTED_CLOCK_LATE_LIMIT = 0.12

# Setup and hold repaired once more on the routed wires, extracted and
# scaled for each corner as the sign-off does it (flow/corners.tcl), with
# the derivative's margins.
export ROUTED_SIGNOFF_RC = 1
export ROUTED_SETUP_MARGIN = 0.05
export ROUTED_HOLD_MARGIN = 0.05

# Then a setup ECO on the final wires, sizing only, to 0.1 ns
# (flow/post_detail_route_eco.tcl).
export POST_DETAIL_ROUTE_TCL = flow/post_detail_route_eco.tcl
export ROUTED_ECO_SETUP_MARGIN = 0.1

# The registers that take the SRAMs' read data are held at the pin edges
# through global placement (flow/sram_read_registers.tcl, after the lane
# regions) and released after it (flow/sram_read_registers_release.tcl,
# with the lane regions). At 7.692 ns the read path keeps about 0.69 ns for
# the wire, the register's setup and the clock's variation.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/sram_read_registers.tcl
export POST_GLOBAL_PLACE_TCL = flow/sram_read_registers_release.tcl

# Lane registers within the detailed placement improver's reach of their
# region's edge keep their legal places while it runs. On the derivative it
# moved three of lane 1's registers 13 um past the middle of the channel.
export PRE_DETAIL_PLACE_TCL = flow/lane_registers_hold.tcl
export POST_DETAIL_PLACE_TCL = flow/lane_registers_release.tcl
