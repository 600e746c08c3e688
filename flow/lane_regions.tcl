# Fit lanes held in the lane channels during global placement

# Each order's lanes are placed in the lane channel of its own SRAM pair, so
# that the 64-bit read words stay inside the channel. Without this the placer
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
set region_density_limit 0.55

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

# members of each order: the lanes' own cells and their input logic
set cones {}
foreach order {0 1} {
  set named {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_fit\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane] && $lane / $lanes_per_order == $order} {
      lappend named $inst
    }
  }
  set cone [input_cone $named]
  foreach inst $named {
    dict set cone [$inst getName] $inst
  }
  lappend cones $cone
}

# Logic that feeds both orders belongs to neither.
set shared 0
dict for {name inst} [lindex $cones 0] {
  if {[dict exists [lindex $cones 1] $name]} {
    incr shared
  }
}
set orders {}
foreach order {0 1} other {1 0} {
  set members {}
  dict for {name inst} [lindex $cones $order] {
    if {![dict exists [lindex $cones $other] $name]} {
      lappend members $inst
    }
  }
  lappend orders $members
}

# The first order's pair is the upper one, the third order's the lower one.
set channels [list \
  [find_sram "*u_set1_ord1*"] [find_sram "*u_set0_ord1*"] \
  [find_sram "*u_set1_ord3*"] [find_sram "*u_set0_ord3*"]]
foreach order {0 1} name {lanes_first_order lanes_third_order} {
  set below [lindex $channels [expr {2 * $order}]]
  set above [lindex $channels [expr {2 * $order + 1}]]
  set x_low [expr {[[$below getBBox] xMin] + $mouth}]
  set x_high [[$below getBBox] xMax]
  set y_low [expr {[[$below getBBox] yMax] + $edge_clearance}]
  set y_high [expr {[[$above getBBox] yMin] - $edge_clearance}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [lindex $orders $order] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set density [expr {$area / (double($x_high - $x_low) * ($y_high - $y_low))}]
  puts [format "Region %s: %d cells, %.0f um2 at %.2f of %.1f x %.1f um" $name \
    [llength [lindex $orders $order]] [expr {$area / $dbu / $dbu}] $density \
    [expr {($x_high - $x_low) / double($dbu)}] [expr {($y_high - $y_low) / double($dbu)}]]
  if {$density > $region_density_limit} {
    utl::error FLW 42 [format "Region %s needs a density of %.2f." $name $density]
  }
}
puts "Lane regions: $shared cells feed both orders and stay free."
