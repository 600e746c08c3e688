# Capture data delays, again after the router's hold repair

# Repair on the routed estimates buffers some link data pins and not others,
# so the link's pins are matched once more, and the new cells are placed and
# routed incrementally before the guides are written again.
global_route -start_incremental
set ::capture_parasitics -global_routing
source [file join [file dirname [info script]] capture_data.tcl]
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
