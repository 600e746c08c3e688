# Fit lanes held in the lane channels during global placement

# Each order's lanes are placed in the lane channel of its own SRAM pair, so
# that the 64-bit read words stay inside the channel. With four lanes, each
# lane has a region of its own under the half of the pin edges that carries
# its colors' bits: lane 0 of an order takes colors 0 and 1 (bits 0 to 31,
# the west half), lane 1 colors 2 and 3 (bits 32 to 63, the east half). Without this the placer
# left half of every lane in the routing slot, and the read words wrapped
# round the west end of the SRAMs, where global routing overflowed. The
# regions steer global placement only. They are removed once it is done
# (flow/lane_regions_remove.tcl), since legalisation pushes every cell that is
# not a member out of a region, repair buffers too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Room along each pin edge, outside the region, for the SRAM's halo of 10 um
# and, beyond it, its own read and write registers and the hold buffers of
# its inputs
set edge_clearance [expr {round(50.0 * $dbu)}]
set mouth [expr {round(25.0 * $dbu)}]
# the derivative's configuration sets its own limit
set region_density_limit [expr {[info exists ::env(LANE_REGION_DENSITY)] ? $::env(LANE_REGION_DENSITY) : 0.55}]

proc find_sram {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 40 "No SRAM matches $pattern."
}

# lanes by order, from the lane instances in the netlist
set lane_numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_fit\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    dict set lane_numbers $lane 1
  }
}
set lane_count [dict size $lane_numbers]
if {$lane_count != 2 && $lane_count != 4} {
  utl::error FLW 41 "Found $lane_count fit lanes, expected 2 or 4."
}
set lanes_per_order [expr {$lane_count / 2}]

# Sequential cells, clock gates, macros and pads end a cone.
proc ends_cone {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  return [regexp {^sg13g2_(s?df|dl|.*gcp|tie)} [$master getName]]
}

# The logic that feeds a set of registers: every cell found by walking back
# from their data inputs up to the next register.
proc input_cone {members} {
  set found [dict create]
  set queue $members
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if {[dict exists $found $name] || [ends_cone $source]} {
        continue
      }
      dict set found $name $source
      lappend queue $source
    }
  }
  return $found
}

# members of each region: a lane's own cells and its input logic. Each lane
# has a region: with two lanes it spans its order's channel, with four it
# takes half of it.
set regions_per_order $lanes_per_order
set region_count $lane_count
set cones {}
for {set unit 0} {$unit < $region_count} {incr unit} {
  set named {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_fit\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane] && $lane == $unit} {
      lappend named $inst
    }
  }
  set cone [input_cone $named]
  foreach inst $named {
    dict set cone [$inst getName] $inst
  }
  lappend cones $cone
}

# Logic that feeds more than one region belongs to none.
set shared 0
set units {}
for {set unit 0} {$unit < $region_count} {incr unit} {
  set members {}
  dict for {name inst} [lindex $cones $unit] {
    set elsewhere 0
    for {set other 0} {$other < $region_count} {incr other} {
      if {$other != $unit && [dict exists [lindex $cones $other] $name]} {
        set elsewhere 1
        break
      }
    }
    if {$elsewhere} {
      if {$unit == 0} {
        incr shared
      }
    } else {
      lappend members $inst
    }
  }
  lappend units $members
}

# The first order's pair is the upper one, the third order's the lower one.
set channels [list \
  [find_sram "*u_set1_ord1*"] [find_sram "*u_set0_ord1*"] \
  [find_sram "*u_set1_ord3*"] [find_sram "*u_set0_ord3*"]]
if {$regions_per_order == 1} {
  set names {lanes_first_order lanes_third_order}
} else {
  set names {lane_0 lane_1 lane_2 lane_3}
}
for {set unit 0} {$unit < $region_count} {incr unit} {
  set name [lindex $names $unit]
  set order [expr {$unit / $regions_per_order}]
  set half [expr {$unit % $regions_per_order}]
  set below [lindex $channels [expr {2 * $order}]]
  set above [lindex $channels [expr {2 * $order + 1}]]
  set x_low [expr {[[$below getBBox] xMin] + $mouth}]
  set x_high [[$below getBBox] xMax]
  if {$regions_per_order == 2} {
    # split at the middle of the pin edge, between bit 31 and bit 32
    set x_middle [expr {([[$below getBBox] xMin] + [[$below getBBox] xMax]) / 2}]
    if {$half == 0} {
      set x_high $x_middle
    } else {
      set x_low $x_middle
    }
  }
  set y_low [expr {[[$below getBBox] yMax] + $edge_clearance}]
  set y_high [expr {[[$above getBBox] yMin] - $edge_clearance}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [lindex $units $unit] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set density [expr {$area / (double($x_high - $x_low) * ($y_high - $y_low))}]
  puts [format "Region %s: %d cells, %.0f um2 at %.2f of %.1f x %.1f um" $name \
    [llength [lindex $units $unit]] [expr {$area / $dbu / $dbu}] $density \
    [expr {($x_high - $x_low) / double($dbu)}] [expr {($y_high - $y_low) / double($dbu)}]]
  if {$density > $region_density_limit} {
    utl::error FLW 42 [format "Region %s needs a density of %.2f." $name $density]
  }
}
puts "Lane regions: $shared cells feed more than one region and stay free."
