# Lane registers near a region edge held while detailed placement improves

# The improver after legalization may move a cell by DPO_MAX_DISPLACEMENT
# row heights (18.9 um sideways at the flow's 5 1), and the lane regions
# are gone by then. On the derivative it took three of lane 1's half-scan
# sums 13 um past the middle of the channel, towards their readers in the
# solver. So the cells are legalized here first, and every lane register
# within the improver's reach of its region's edge is made FIRM until
# flow/lane_registers_release.tcl places it again.
set block [ord::get_db_block]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# improver reach
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {[lindex $::env(DPO_MAX_DISPLACEMENT) 0] * $row_height}]
set reach_y [expr {[lindex $::env(DPO_MAX_DISPLACEMENT) end] * $row_height}]

# region boxes as global placement had them
set boxes [dict create]
for {set lane 0} {[set found [odb::dbStringProperty_find $block "lane_region lane_$lane"]] ne "NULL"} {incr lane} {
  dict set boxes $lane [$found getValue]
}
if {[dict size $boxes] != 4} {
  utl::error FLW 93 "Found the boxes of [dict size $boxes] lane regions, expected 4."
}

set held 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_fit\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]
      || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $boxes $lane]} {
    utl::error FLW 94 "Fit lane $lane has no region box."
  }
  lassign [dict get $boxes $lane] x_low y_low x_high y_high
  set box [$inst getBBox]
  set inside_x [expr {min([$box xMin] - $x_low, $x_high - [$box xMax])}]
  set inside_y [expr {min([$box yMin] - $y_low, $y_high - [$box yMax])}]
  if {$inside_x < $reach_x || $inside_y < $reach_y} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Lane registers held while placement improves: $held"
