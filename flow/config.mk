# Yurimaguas-ASP chip on IHP SG13G2, pad ring and six SRAM macros

export DESIGN_NAME = yasp_chip
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES ?= build/synth/yasp_chip.v
export SDC_FILE ?= flow/yasp_flow.sdc

# SRAM views, with both timing corners
export ADDITIONAL_LEFS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast

# Repair would otherwise take input pads for buffers. The chip's ports sit
# on the pads, so they get no buffers of their own.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# floorplan: square core at 53 % of standard cells and macros, pad ring
export CORE_UTILIZATION = 53
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export FOOTPRINT_TCL = flow/pad_ring.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# macros and grid
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/lane_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/lane_regions_remove.tcl

# Hold is repaired to 0.2 ns. The sign-off's extraction reads 50 to 150 ps
# less hold slack than the repair's global routes. At 0.15 ns the evened-out
# core clock tree left 43 ps at the fast corner into an SRAM data pin, and
# at 0.2 ns the worst functional hold path has 53 ps.
export HOLD_SLACK_MARGIN = 0.2
export TNS_END_PERCENT = 100

# Setup is repaired to 0.3 ns beyond the period. On the estimated wires of
# global routing a solver path met by 0.76 ns, and missed by 0.74 ns once
# routed and extracted at the slow corner, where long nets behind weak
# gates had grown.
export SETUP_SLACK_MARGIN = 0.3

# Repair leaves a fifth of each slew and capacitance limit in hand. Without
# it, a long net across an SRAM passed repair on estimated wires and broke
# the slew limit once extracted.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# The cells' fanout limit of 8 binds the clock tree as well.
export CTS_CLUSTER_SIZE = 8

# Timing is repaired in our own hook, after the constraints are read again
# with the tree built. The flow no longer knows the SDC's path by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export LAYOUT_SDC_FILE := $(SDC_FILE)

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl

# detailed route
export POST_DETAIL_ROUTE_TCL = flow/post_detail_route.tcl

# Decap cells break rule M1.b next to some cells, so the rows are filled
# with plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# runs
export NUM_CORES = 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
