# Yurimaguas-ASP four-lane derivative: the chip's flow configuration with the derivative's floorplan

include $(dir $(DESIGN_CONFIG))config.mk

# Each lane has a region of its own under its half of the pin edges, in a
# channel of 400 um (doc/floorplan.rst, "Four-lane derivative"), which
# leaves a slot of 340 um.
export LANE_CHANNEL = 400
export LANE_REGION_DENSITY = 0.62

# Cells are thinned where the global route of the first placements
# overflowed: to 25 % within 120 um west of the bank's corners at the lane
# channels and east of the position memories, and to 10 % within 180 um
# west of the slot's two corners, where the phase generator and the solver
# crowd its mouth (doc/floorplan.rst, "Four-lane derivative").
export CORNER_DENSITY = 25
export CORNER_REACH = 120
export SLOT_CORNER_DENSITY = 10
export SLOT_CORNER_REACH = 180

# The core clock's late branches are strengthened again on the extracted
# routed wires, down to 0.12 ns over the median sink (the global-route
# estimate left the lower channel's lanes 0.23 ns later than it showed).
export ROUTED_CLOCK_LATE_LIMIT = 0.12

# Setup and hold are repaired once more on the routed wires, extracted and
# scaled for each corner as the sign-off does it (flow/corners.tcl), so the
# margins only cover what the later steps change. On the release 2.0
# layout the router's timer on the sign-off's own SPEF read the sign-off's
# worst slack to the picosecond, and on the first layout repaired this way
# the worst setup slack moved by 1 ps from the repair to the routed chip
# (runs/rc_correlation.rst). The hold margin is the chip's 0.05 ns of
# clock uncertainty again.
export ROUTED_SIGNOFF_RC = 1
export ROUTED_SETUP_MARGIN = 0.05
export ROUTED_HOLD_MARGIN = 0.05
