# SRAM bank and position memories

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_side [expr {$core_right - $core_left}]

set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# macros by master and instance name
proc find_macro {master_name instance_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $instance_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 20 "Expected one $master_name matching $instance_pattern, found [llength $found]."
  }
  return [lindex $found 0]
}
set wide RM_IHPSG13_1P_512x64_c2_bm_bist
set narrow RM_IHPSG13_1P_512x32_c2_bm_bist
foreach set_index {0 1} {
  set ord1($set_index) [find_macro $wide "*u_set${set_index}_ord1*"]
  set ord3($set_index) [find_macro $wide "*u_set${set_index}_ord3*"]
  set pos($set_index) [find_macro $narrow "*u_set${set_index}_pos*"]
}

# The signal pins must lie on one long edge. The macro above a channel
# takes the orientation that turns them down, the one below it the mirror.
proc pin_edge {master} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      incr low
    } elseif {[$box yMax] == [$master getHeight]} {
      incr high
    } else {
      utl::error FLW 21 "Pin [$mterm getName] of [$master getName] is not on a long edge."
    }
  }
  if {$low > 0 && $high > 0} {
    utl::error FLW 22 "[$master getName] has signal pins on both long edges."
  }
  return [expr {$low > 0 ? "bottom" : "top"}]
}
foreach master_name [list $wide $narrow] {
  set master [[ord::get_db] findMaster $master_name]
  if {[pin_edge $master] eq "bottom"} {
    set above($master_name) R0
    set below($master_name) MX
  } else {
    set above($master_name) MX
    set below($master_name) R0
  }
}

set wide_width [microns [[[ord::get_db] findMaster $wide] getWidth]]
set wide_height [microns [[[ord::get_db] findMaster $wide] getHeight]]
set narrow_width [microns [[[ord::get_db] findMaster $narrow] getWidth]]
set narrow_height [microns [[[ord::get_db] findMaster $narrow] getHeight]]

# Bank sizes. Each lane channel holds the read and write registers, the
# hold buffers and the fit lanes of its order. The east channel carries
# the east pad wires past the bank to the slot. The four-lane derivative's
# configuration sets its own lane channel (LANE_CHANNEL), derived in the
# floorplan document from its lane regions.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set lane_channel [expr {[info exists ::env(LANE_CHANNEL)] ? double($::env(LANE_CHANNEL)) : 300.0}]
# The 130 MHz grade's configuration widens the east channel (EAST_CHANNEL).
set east_channel [expr {[info exists ::env(EAST_CHANNEL)] ? double($::env(EAST_CHANNEL)) : 40.0}]
set narrow_channel [expr {[info exists ::env(NARROW_CHANNEL)] ? double($::env(NARROW_CHANNEL)) : 80.0}]

# The gap between the position memories and the bank carries the lane sums
# from both channel mouths to the solver's read multiplexer, and every wire
# between the slot and the logic north and south of it. At 150 um global
# routing overflowed at both of its ends by about 300 tracks, at 250 um by
# 24 and at 300 um by 20 (layout run 12).
set narrow_gap [expr {[info exists ::env(NARROW_GAP)] ? double($::env(NARROW_GAP)) : 300.0}]
set pair_height [expr {2 * $wide_height + $lane_channel}]
set slot [expr {$core_side - 2 * $pair_height}]
puts [format "Bank: pairs of %.2f um, slot %.2f um in a core of %.2f um" $pair_height $slot $core_side]
if {$slot < 40.0} {
  utl::error FLW 23 [format "Routing slot of %.2f um is below 40 um." $slot]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Upper pair first order, lower pair third order, set 0 above each lane
# channel and set 1 below it, both at the same x so that bit k lines up.
# Each pair is flush with its core edge, and the slot takes what is left.
# The pitch within a pair is rounded up to whole rows, so both channels
# come out the same.
set bank_left [expr {$core_left + [snap [expr {$core_side - $east_channel - $wide_width}] $site_width]}]
set bank_right [expr {$bank_left + $wide_width}]
set pair_pitch [expr {ceil(($wide_height + $lane_channel) / $row_height - 1e-9) * $row_height}]
set upper_top_y [expr {$core_bottom + [snap [expr {$core_side - $wide_height}] $row_height]}]
set upper_bottom_y [expr {$upper_top_y - $pair_pitch}]
set lower_bottom_y $core_bottom
set lower_top_y [expr {$lower_bottom_y + $pair_pitch}]
place $ord1(0) $bank_left $upper_top_y $above($wide)
place $ord1(1) $bank_left $upper_bottom_y $below($wide)
place $ord3(0) $bank_left $lower_top_y $above($wide)
place $ord3(1) $bank_left $lower_bottom_y $below($wide)

# The position memories lie west of the bank at mid height, pin edges
# facing each other across a short channel.
set narrow_left [expr {$core_left + [snap [expr {$bank_left - $core_left - $narrow_gap - $narrow_width}] $site_width]}]
set middle [expr {$core_side / 2.0}]
set narrow_upper_y [expr {$core_bottom + [snap [expr {$middle + $narrow_channel / 2.0}] $row_height]}]
set narrow_lower_y [expr {$core_bottom + [snap [expr {$middle - $narrow_channel / 2.0 - $narrow_height}] $row_height]}]
place $pos(0) $narrow_left $narrow_upper_y $above($narrow)
place $pos(1) $narrow_left $narrow_lower_y $below($narrow)

# keep-outs: a halo round every macro, and the east channel kept for wires
set macros [list $ord1(0) $ord1(1) $ord3(0) $ord3(1) $pos(0) $pos(1)]
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [microns [$box xMin]] - $halo)}] \
    [expr {max($core_bottom, [microns [$box yMin]] - $halo)}] \
    [expr {min($core_right, [microns [$box xMax]] + $halo)}] \
    [expr {min($core_top, [microns [$box yMax]] + $halo)}]]
}
set upper_bottom_edge [microns [[$ord1(1) getBBox] yMin]]
set lower_top_edge [microns [[$ord3(0) getBBox] yMax]]
create_blockage -region [list $bank_right $upper_bottom_edge $core_right $core_top]
create_blockage -region [list $bank_right $core_bottom $core_right $lower_top_edge]

# The placer fills the mouths of the lane channels and of the short
# channel, where global routing then overflows, so they are kept soft.
set mouth 25.0
foreach {lower upper} [list $ord1(1) $ord1(0) $ord3(1) $ord3(0)] {
  create_blockage -soft -region [list \
    [expr {$bank_left - $halo}] [expr {[microns [[$lower getBBox] yMax]] + $halo}] \
    [expr {$bank_left + $mouth}] [expr {[microns [[$upper getBBox] yMin]] - $halo}]]
}
foreach x [list [expr {$narrow_left - $halo}] [expr {$narrow_left + $narrow_width - $mouth}]] {
  create_blockage -soft -region [list \
    $x [expr {[microns [[$pos(1) getBBox] yMax]] + $halo}] \
    [expr {$x + $mouth + $halo}] [expr {[microns [[$pos(0) getBBox] yMin]] - $halo}]]
}

# The gap between the position SRAMs and the bank carries the vertical
# wires past the position SRAMs. Where it opens into the slot, global
# routing overflowed on Metal2 under a full placement, so the cells there
# are thinned out.
set mouth_density 40
set gap_left [expr {[microns [[$pos(0) getBBox] xMax]] - 50.0}]
set gap_right [expr {$bank_left - $halo}]
set lower_edge [microns [[$pos(1) getBBox] yMin]]
set upper_edge [microns [[$pos(0) getBBox] yMax]]
create_blockage -max_density $mouth_density -region [list $gap_left [expr {$lower_edge - 60.0}] $gap_right [expr {$lower_edge + 40.0}]]
create_blockage -max_density $mouth_density -region [list $gap_left [expr {$upper_edge - 40.0}] $gap_right [expr {$upper_edge + 60.0}]]

# Four lanes carry twice the lanes' sums to the solver, and at the first
# placement of the derivative global routing overflowed where wires turn
# round the bank's west corners and at the east mouth of the short channel
# between the position memories, which the placer had filled to the
# placement density. The derivative's configuration thins the cells there
# (CORNER_DENSITY, in percent); the chip sets none.
# The slot's two west corners, where the phase generator and the solver
# crowd its mouth, take the lower SLOT_CORNER_DENSITY over twice the reach.
if {[info exists ::env(CORNER_DENSITY)]} {
  set corner_density $::env(CORNER_DENSITY)
  set corner_reach [expr {[info exists ::env(CORNER_REACH)] ? double($::env(CORNER_REACH)) : 60.0}]
  foreach edge [list [microns [[$ord1(0) getBBox] yMin]] [microns [[$ord1(1) getBBox] yMax]] \
                     [microns [[$ord3(0) getBBox] yMin]] [microns [[$ord3(1) getBBox] yMax]]] {
    create_blockage -max_density $corner_density -region [list \
      [expr {$bank_left - $halo - $corner_reach}] [expr {$edge - 30.0}] \
      [expr {$bank_left + $mouth}] [expr {$edge + 30.0}]]
  }
  set slot_density [expr {[info exists ::env(SLOT_CORNER_DENSITY)] ? $::env(SLOT_CORNER_DENSITY) : $corner_density}]
  set slot_reach [expr {[info exists ::env(SLOT_CORNER_REACH)] ? double($::env(SLOT_CORNER_REACH)) : 2 * $corner_reach}]
  foreach edge [list [microns [[$ord1(1) getBBox] yMin]] [microns [[$ord3(0) getBBox] yMax]]] {
    create_blockage -max_density $slot_density -region [list \
      [expr {$bank_left - $halo - $slot_reach}] [expr {$edge - 45.0}] \
      [expr {$bank_left + $mouth}] [expr {$edge + 45.0}]]
  }
  # SLOT_DENSITY thins the slot itself, east of its mouth, so that less of
  # its logic's wiring has to leave through the mouth.
  if {[info exists ::env(SLOT_DENSITY)]} {
    create_blockage -max_density $::env(SLOT_DENSITY) -region [list \
      [expr {$bank_left + $mouth}] [expr {[microns [[$ord3(0) getBBox] yMax]] + $halo}] \
      [expr {$core_right - $east_channel}] [expr {[microns [[$ord1(1) getBBox] yMin]] - $halo}]]
  }
  set narrow_right [microns [[$pos(0) getBBox] xMax]]
  create_blockage -max_density $corner_density -region [list \
    [expr {$narrow_right + $halo}] [microns [[$pos(1) getBBox] yMin]] \
    [expr {$narrow_right + $halo + 120.0}] [microns [[$pos(0) getBBox] yMax]]]
  puts [format "Corners thinned to %s %% within %.0f um of the bank's west corners and east of the position memories, the slot's west corners to %s %%" \
    $corner_density $corner_reach $slot_density]
}

# Check the result: orientations, sides, alignment, keep-outs, slot and
# the density left for the cells.
foreach {inst orientation} [list $ord1(0) $above($wide) $ord1(1) $below($wide) \
                                 $ord3(0) $above($wide) $ord3(1) $below($wide) \
                                 $pos(0) $above($narrow) $pos(1) $below($narrow)] {
  if {[$inst getOrient] ne $orientation} {
    utl::error FLW 24 "[$inst getName] is [$inst getOrient], not $orientation."
  }
}
foreach inst [list $ord1(0) $ord1(1) $ord3(0) $ord3(1)] {
  set box [$inst getBBox]
  if {abs($core_right - [microns [$box xMax]] - $east_channel) > $site_width} {
    utl::error FLW 25 "[$inst getName] is not $east_channel um in from the east core edge."
  }
}
foreach inst [list $pos(0) $pos(1)] {
  if {[microns [[$inst getBBox] xMax]] > $bank_left - $narrow_gap + $site_width} {
    utl::error FLW 26 "[$inst getName] is not west of the bank."
  }
}
set slot_height [expr {[microns [[$ord1(1) getBBox] yMin]] - [microns [[$ord3(0) getBBox] yMax]]}]
if {$slot_height < 40.0} {
  utl::error FLW 27 [format "Routing slot is %.2f um high." $slot_height]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  if {[$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax]} {
    utl::error FLW 28 "[[lindex $macros $i] getName] lies outside the core."
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$a xMin] % $grid != 0 || [$a yMin] % $grid != 0} {
    utl::error FLW 29 "[[lindex $macros $i] getName] is off the manufacturing grid."
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {$gap < 2 * $halo * $dbu} {
      utl::error FLW 30 "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than two halos."
    }
  }
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set core_area [expr {$core_side * $core_side}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {$cell_area / ($core_area - $blocked)}]
puts [format "Utilization %.1f %%, cells at %.2f of the area left outside macros and keep-outs" $utilization $density]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 3.0} {
  utl::error FLW 32 [format "Utilization %.1f %% is off the target of %s %%." $utilization $::env(CORE_UTILIZATION)]
}
if {$density > $::env(PLACE_DENSITY)} {
  utl::error FLW 31 [format "Cells need a density of %.2f, above the placement density." $density]
}
