# Yurimaguas-ASP four-lane derivative: the chip's flow configuration with the derivative's floorplan

include $(dir $(DESIGN_CONFIG))config.mk

# Each lane has a region of its own under its half of the pin edges, in a
# channel of 400 um (doc/floorplan.rst, "Four-lane derivative"), which
# leaves a slot of 340 um.
export LANE_CHANNEL = 400
export LANE_REGION_DENSITY = 0.62

# cells thinned round the bank's west corners and east of the position
# memories, where the first placement's global route overflowed
export CORNER_DENSITY = 40
