# Yurimaguas-ASP four-lane derivative, 130 MHz grade: the chip's flow configuration with the derivative's
# floorplan. The flow SDC is the grade's copy, with the core clock at 7.692 ns.

include $(dir $(DESIGN_CONFIG))config.mk

# The derivative's structure (doc/floorplan.rst, "Four-lane derivative"):
# each lane in a region of its own under its half of the pin edges, in a
# channel of 400 um, which leaves a slot of 340 um.
export LANE_CHANNEL = 400
export LANE_REGION_DENSITY = 0.62

# Cells thinned where the derivative's first placements overflowed: to 25 %
# within 120 um west of the bank's corners at the lane channels and east of
# the position memories, and to 10 % within 180 um west of the slot's two
# corners.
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
