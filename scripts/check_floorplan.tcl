# Floorplan and scan check of the placed chip in DEF_FILE

set violations 0
proc violation {message} {
  global violations
  puts "FAIL: $message"
  incr violations
}
proc pass {message} {
  puts "ok:   $message"
}

# flow settings, following includes in place as make does
proc read_settings {config_file} {
  upvar settings settings
  set config [open $config_file]
  set lines [split [read $config] "\n"]
  close $config
  foreach line $lines {
    if {[regexp {^\s*(-|s)?include\s+(.*?)\s*$} $line -> optional files]} {
      set files [string map [list {$(dir $(DESIGN_CONFIG))} "[file dirname $config_file]/"] $files]
      if {[string first {$} $files] >= 0} {
        error "$config_file: cannot resolve the include of $files"
      }
      foreach included $files {
        if {[file readable $included]} {
          read_settings $included
        } elseif {$optional eq ""} {
          error "$config_file includes $included, which cannot be read"
        }
      }
    } elseif {[regexp {^\s*export\s+(\w+)\s*(\??)=\s*(.*?)\s*$} $line -> name conditional value]} {
      if {$conditional eq "" || ![dict exists $settings $name]} {
        dict set settings $name $value
      }
    }
  }
}
if {[catch {
  set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
  set settings [dict create]
  read_settings $config_file
  set required {CORE_UTILIZATION MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
  if {[dict exists $settings LANE_CHANNEL]} {
    lappend required LANE_REGION_DENSITY
  }
  foreach name $required {
    if {![dict exists $settings $name]} {
      error "$config_file sets no $name"
    }
  }
  foreach name {LANE_CHANNEL LANE_REGION_DENSITY EAST_CHANNEL} {
    if {[dict exists $settings $name] && ![string is double -strict [dict get $settings $name]]} {
      error "$config_file sets $name to [dict get $settings $name], not a number"
    }
  }
} message]} {
  puts "FAIL: cannot read the flow configuration: $message"
  exit 1
}

# The four-lane derivative's configuration is the one that sets a lane
# channel of its own.
set four_lane_derivative [dict exists $settings LANE_CHANNEL]
set level [expr {$four_lane_derivative ? "yasp_chip_lanes4" : "yasp_chip"}]
# The 130 MHz grade's configuration is the one that holds the SRAM read
# registers at their pins through global placement.
set read_registers_at_pins [expr {[dict exists $settings PRE_GLOBAL_PLACE_SKIP_IO_TCL] &&
  [dict get $settings PRE_GLOBAL_PLACE_SKIP_IO_TCL] eq "flow/sram_read_registers.tcl"}]
if {$read_registers_at_pins} {
  set level yasp_chip_lanes4_130
}

if {[catch {
  # views and the layout
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
                 $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef] {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} message]} {
  puts "FAIL: cannot read the layout: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

if {[catch {

# routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne "TopMetal2" || [dict get $settings MIN_ROUTING_LAYER] ne "Metal2"} {
  violation "routing layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not Metal2 to TopMetal2"
} else {
  pass "routing layers Metal2 to TopMetal2"
}
set top_level [[[$block getTech] findLayer TopMetal2] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
if {$high_wires > 0} {
  violation "$high_wires signal wire shapes above TopMetal2"
}

# placement and utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set cells {}
set macros {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  } elseif {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
    lappend pads $inst
  }
}
if {$unplaced > 0} {
  violation "$unplaced instances are not placed"
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [dict get $settings CORE_UTILIZATION]
if {abs($core_width - $core_height) > 0.5} {
  violation [format "core is %.2f by %.2f um, not square" $core_width $core_height]
}
# Placement repair adds buffers to the starting utilization, so up to
# seven points above it are allowed.
if {$target != 53 || $utilization < $target - 3 || $utilization > $target + 7} {
  violation [format "utilization %.1f %% for a target of %s %%" $utilization $target]
} else {
  pass [format "utilization %.1f %% (target %s %%), core %.2f um square" $utilization $target $core_width]
}

# floorplan derivation beside the die-area goal
set def_folder [file split [file dirname $::env(DEF_FILE)]]
set results_index [lsearch -exact -all $def_folder results]
if {[llength $results_index] == 0} {
  violation "no results folder in the path of $::env(DEF_FILE), so no floorplan log"
} else {
  set log_file [file join {*}[lreplace $def_folder [lindex $results_index end] [lindex $results_index end] logs] 2_1_floorplan.log]
  set derivation {}
  if {[file readable $log_file]} {
    set log [open $log_file]
    set in_block 0
    foreach line [split [read $log] "\n"] {
      if {[string trim $line] eq "Floorplan derivation"} {
        set in_block 1
        set derivation {}
      } elseif {$in_block && [string match "  *" $line]} {
        lappend derivation $line
      } else {
        set in_block 0
      }
    }
    close $log
  }
  set derived_side ""
  set unrounded_side ""
  set steps ""
  foreach line $derivation {
    regexp {^\s*die side\s+([0-9.]+) um} $line -> derived_side
    regexp {^\s*core at .*, side ([0-9.]+) um} $line -> unrounded_side
    regexp {^\s*core side\s+[0-9.]+ um \((\d+) steps of ([0-9.]+) um\)} $line -> steps step
  }
  if {![file readable $log_file]} {
    violation "cannot read the floorplan log $log_file"
  } elseif {$derived_side eq "" || $unrounded_side eq "" || $steps eq ""} {
    violation "no floorplan derivation with core side, steps and die side in $log_file"
  } else {
    pass "floorplan derivation in $log_file"
    foreach line $derivation {
      pass $line
    }
    # The core side is rounded to the nearest step, so the die only grows
    # once the unrounded side passes the next half step.
    pass [format "core side of %.2f steps before rounding, %d steps up to %.1f" \
      [expr {$unrounded_side / $step}] $steps [expr {$steps + 0.5}]]
  }
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
set die_size [expr {abs($die_width - $die_height) < 0.005 ? [format "%.2f um square" $die_width] : [format "%.2f by %.2f um" $die_width $die_height]}]
if {[info exists derived_side] && $derived_side ne "" && abs($derived_side - $die_width) > 0.005} {
  violation [format "die of %s, but the floorplan log derives a side of %.2f um" $die_size $derived_side]
}
# The die goal stands in the level's limits, or, for a level whose limits
# have none yet, in its sign-off configuration.
set limits_file signoff/$level.limits.toml
set goal_limits {}
foreach goal_file [list $limits_file signoff/$level.toml] {
  if {![file readable $goal_file]} {
    continue
  }
  set limits [open $goal_file]
  set table ""
  set fields {}
  foreach line [concat [split [read $limits] "\n"] {{[end]}}] {
    if {[regexp {^\s*\[} $line]} {
      if {$table eq "goal" && [dict exists $fields figure] && [dict get $fields figure] eq "\"die_area_um2\""} {
        lappend goal_limits [expr {[dict exists $fields max] ? [dict get $fields max] : ""}]
      }
      set table [expr {[regexp {^\s*\[\[\s*goal\s*\]\]} $line] ? "goal" : "other"}]
      set fields {}
    } elseif {[regexp {^\s*(\w+)\s*=\s*(.*)$} $line -> key value]} {
      if {![regexp {^"[^"]*"} $value value]} {
        set value [string trim [regsub {#.*$} $value ""]]
      }
      dict set fields $key $value
    }
  }
  close $limits
}
set goal [string map {_ ""} [lindex $goal_limits 0]]
if {![file readable $limits_file]} {
  violation "cannot read the limits $limits_file"
} elseif {[llength $goal_limits] != 1 || ![string is double -strict $goal]} {
  violation "no single die_area_um2 goal with a numeric max in $limits_file or signoff/$level.toml"
} elseif {$die_area > $goal + 0.5} {
  violation [format "die %s, %.0f um2 above the goal of %.0f um2" $die_size $die_area $goal]
} else {
  pass [format "die %s, %.0f um2 within the goal of %.0f um2" $die_size $die_area $goal]
}

# macros: bank on the east, pin edges facing the channels
proc pin_edge {inst} {
  set master [$inst getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      if {[$box yMin] == 0} {
        incr low
      } elseif {[$box yMax] == [$master getHeight]} {
        incr high
      }
    }
  }
  set edge [expr {$low > $high ? "bottom" : "top"}]
  switch [$inst getOrient] {
    R0 - MY {return $edge}
    MX - R180 {return [expr {$edge eq "bottom" ? "top" : "bottom"}]}
    default {return side}
  }
}
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
if {[llength $macros] != 6} {
  violation "[llength $macros] macros instead of 6"
}
set upper_set0 [find_macro *u_set0_ord1*]
set upper_set1 [find_macro *u_set1_ord1*]
set lower_set0 [find_macro *u_set0_ord3*]
set lower_set1 [find_macro *u_set1_ord3*]
set pos_set0 [find_macro *u_set0_pos*]
set pos_set1 [find_macro *u_set1_pos*]
set bank [list $upper_set0 $upper_set1 $lower_set0 $lower_set1]

set bank_left [[$upper_set0 getBBox] xMin]
set east_channel [expr {[dict exists $settings EAST_CHANNEL] ? [dict get $settings EAST_CHANNEL] : 40.0}]
foreach inst $bank {
  set box [$inst getBBox]
  if {[$box xMin] != $bank_left} {
    violation "[$inst getName] does not line up with u_set0_ord1 (bit k of both sets at the same x)"
  }
  set east_gap [microns [expr {[$core xMax] - [$box xMax]}]]
  if {abs($east_gap - $east_channel) > 0.5} {
    violation [format "[$inst getName] stands %.2f um in from the east core edge, not %.0f" $east_gap $east_channel]
  }
  if {[$box getDX] < [$box getDY]} {
    violation "[$inst getName] is upright, not flat"
  }
}
foreach {upper lower} [list $upper_set0 $upper_set1 $lower_set0 $lower_set1 $pos_set0 $pos_set1] {
  set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {[pin_edge $upper] ne "bottom" || [pin_edge $lower] ne "top" || $channel <= 0} {
    violation "[$upper getName] ([$upper getOrient]) and [$lower getName] ([$lower getOrient]) do not face each other across a channel"
  } else {
    pass [format "[$upper getName] [$upper getOrient] over [$lower getName] [$lower getOrient], channel %.2f um" $channel]
  }
}
set slot [microns [expr {[[$upper_set1 getBBox] yMin] - [[$lower_set0 getBBox] yMax]}]]
if {$four_lane_derivative} {
  # The slot carries the lane sums of twice as many lanes as on the chip,
  # and the east pad wires. The highest lane channel considered (460 um)
  # leaves 220 um, so 200 um is the least slot that we accept.
  set slot_minimum 200.0
  if {$slot < $slot_minimum} {
    violation [format "routing slot between the pairs is %.2f um, below %.0f" $slot $slot_minimum]
  } else {
    pass [format "routing slot %.2f um (at least %.0f)" $slot $slot_minimum]
  }

  # lane channels as configured, to within a row
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set lane_channel [dict get $settings LANE_CHANNEL]
  foreach {name upper lower} [list upper $upper_set0 $upper_set1 lower $lower_set0 $lower_set1] {
    set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {abs($channel - $lane_channel) > $row_height} {
      violation [format "$name lane channel is %.2f um high, not LANE_CHANNEL = %s um to within a row of %.2f um" $channel $lane_channel $row_height]
    } else {
      pass [format "$name lane channel %.2f um high for LANE_CHANNEL = %s um (row %.2f um)" $channel $lane_channel $row_height]
    }
  }
} elseif {$slot < 40.0} {
  violation [format "routing slot between the pairs is %.2f um, below 40" $slot]
} else {
  pass [format "routing slot %.2f um" $slot]
}
foreach inst [list $pos_set0 $pos_set1] {
  if {[[$inst getBBox] xMax] >= $bank_left} {
    violation "[$inst getName] is not west of the bank"
  }
}

# Each fit lane's registers lie in the lane channel of its order's pair,
# lanes of the first order in the upper channel and of the third order in
# the lower one.
set halo_lanes [expr {int(10 * $dbu)}]
set lanes [dict create]
set lane_cells [dict create]
foreach inst $cells {
  if {[regexp {^u_core\.u_fit\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    dict lappend lane_cells $lane $inst
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      dict lappend lanes $lane $inst
    }
  }
}
if {$four_lane_derivative} {
  # In the derivative each lane has a region of its own during global
  # placement: lanes 0 and 1 in the upper channel, 2 and 3 in the lower
  # one, the even lane (colors 0 and 1, bits 0 to 31) under the west half
  # of the pin edges and the odd lane under the east half. The regions are
  # gone before legalisation, which can move a register by a few sites, so
  # registers may stand up to 10 um outside their region.
  set tolerance [expr {round(10.0 * $dbu)}]
  set mouth [expr {round(25.0 * $dbu)}]
  set edge_clearance [expr {round(50.0 * $dbu)}]
  set density_limit [dict get $settings LANE_REGION_DENSITY]
  proc area_inside {insts x_low y_low x_high y_high} {
    set area 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set width [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
      set height [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height}]
      }
    }
    return $area
  }
  if {[dict size $lanes] != 4} {
    violation "found registers of [dict size $lanes] fit lanes, not 4"
  }
  dict for {lane registers} $lanes {
    if {$lane > 3} {
      violation "fit lane $lane has no region"
      continue
    }
    set below [expr {$lane < 2 ? $upper_set1 : $lower_set1}]
    set above [expr {$lane < 2 ? $upper_set0 : $lower_set0}]
    set channel [expr {$lane < 2 ? "upper" : "lower"}]
    set half [expr {$lane % 2 ? "east" : "west"}]
    set x_middle [expr {([[$below getBBox] xMin] + [[$below getBBox] xMax]) / 2}]
    set x_low [expr {$lane % 2 ? $x_middle : [[$below getBBox] xMin] + $mouth}]
    set x_high [expr {$lane % 2 ? [[$below getBBox] xMax] : $x_middle}]
    set y_low [expr {[[$below getBBox] yMax] + $edge_clearance}]
    set y_high [expr {[[$above getBBox] yMin] - $edge_clearance}]

    set outside 0
    set furthest 0
    foreach inst $registers {
      set box [$inst getBBox]
      set distance [expr {max($x_low - [$box xMin], [$box xMax] - $x_high, $y_low - [$box yMin], [$box yMax] - $y_high)}]
      if {$distance > $tolerance} {
        incr outside
        set furthest [expr {max($furthest, $distance)}]
      }
    }
    if {$outside > 0} {
      violation [format "$outside of [llength $registers] registers of fit lane $lane lie outside the $half half of the $channel lane channel, up to %.2f um beyond its region (10 um allowed)" [microns $furthest]]
    } else {
      pass "fit lane $lane: [llength $registers] registers in the $half half of the $channel lane channel"
    }

    # Region density, of the lane's own cells and of all cells in the box.
    # The region also held the lane's input logic, which carries other
    # names, so the lane's own cells fill only about half of it.
    set own_area [area_inside [dict get $lane_cells $lane] $x_low $y_low $x_high $y_high]
    set all_area [area_inside $cells $x_low $y_low $x_high $y_high]
    set region_area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
    set own_density [expr {$own_area / $region_area}]
    set all_density [expr {$all_area / $region_area}]
    set figures [format "fit lane $lane region of %.1f by %.1f um: its own cells %.0f um2 at %.3f, all cells at %.3f" \
      [microns [expr {$x_high - $x_low}]] [microns [expr {$y_high - $y_low}]] [expr {$own_area / $dbu / $dbu}] $own_density $all_density]
    if {$own_density > $density_limit || $all_density > $density_limit} {
      violation "$figures, above LANE_REGION_DENSITY = $density_limit"
    } else {
      pass "$figures, at most $density_limit"
    }
  }
} elseif {[dict size $lanes] != 2 && [dict size $lanes] != 4} {
  violation "found registers of [dict size $lanes] fit lanes, not 2 or 4"
} else {
  set per_order [expr {[dict size $lanes] / 2}]
  dict for {lane registers} $lanes {
    if {$lane / $per_order == 0} {
      set low [[$upper_set1 getBBox] yMax]
      set high [[$upper_set0 getBBox] yMin]
      set channel upper
    } else {
      set low [[$lower_set1 getBBox] yMax]
      set high [[$lower_set0 getBBox] yMin]
      set channel lower
    }
    set outside 0
    foreach inst $registers {
      set box [$inst getBBox]
      if {[$box yMin] < $low || [$box yMax] > $high || [$box xMin] < $bank_left - $halo_lanes || [$box xMax] > [[$upper_set0 getBBox] xMax]} {
        incr outside
      }
    }
    if {$outside > 0} {
      violation "$outside of [llength $registers] registers of fit lane $lane lie outside the $channel lane channel"
    } else {
      pass "fit lane $lane: [llength $registers] registers in the $channel lane channel"
    }
  }
}

# every Metal4 supply bar of every SRAM has a via up to the Metal5 straps
set strap_vias [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        set bottom [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$shape getTechVia] getBottomLayer] getName]}]
        if {$bottom eq "Metal4"} {
          dict lappend strap_vias [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}
set bars 0
set bare 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      violation "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      continue
    }
    set vias [expr {[dict exists $strap_vias [$net getName]] ? [dict get $strap_vias [$net getName]] : {}}]
    foreach {layer rect} [join [$iterm getGeometries]] {
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      incr bars
      set found 0
      foreach via $vias {
        lassign $via x1 y1 x2 y2
        if {$x1 < [$rect xMax] && $x2 > [$rect xMin] && $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
          set found 1
          break
        }
      }
      if {!$found} {
        if {[incr bare] <= 5} {
          violation "[$inst getName]/[[$iterm getMTerm] getName] bar at [microns [$rect xMin]] [microns [$rect yMin]] has no via to Metal5"
        }
      }
    }
  }
}
if {$bars == 0} {
  violation "no SRAM supply bar found"
} elseif {$bare == 0} {
  pass "all $bars SRAM supply bars on Metal4 have vias to the Metal5 straps"
} elseif {$bare > 5} {
  violation "[expr {$bare - 5}] more SRAM supply bars without vias"
}

# keep-outs: no cell in a macro's halo or in a hard blockage
set halo [expr {int([lindex [dict get $settings MACRO_PLACE_HALO] 0] * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$inst getName]"]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "placement blockage"]
  }
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2 what
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {[incr intruders] <= 5} {
        violation "[$inst getName] lies in the $what"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell in a macro halo or blockage ([llength $keepouts] keep-outs)"
} elseif {$intruders > 5} {
  violation "[expr {$intruders - 5}] more cells in keep-outs"
}

# pads: sides and order
proc pad_signal {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        return [$bterm getName]
      }
    }
  }
  return [[$inst getMaster] getName]
}
set side_rules {
  west  {adc_dco_a adc_a_*}
  north {adc_dco_b adc_b_*}
  south {pos_* core_clk rst_n}
  east  {spi_* irq test_mode scan_*}
}
set edge_pads [dict create west {} north {} south {} east {}]
foreach inst $pads {
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  dict lappend edge_pads $side [list $along [pad_signal $inst] [$inst getMaster] $box]
}
dict for {side entries} $edge_pads {
  set entries [lsort -integer -index 0 $entries]
  dict set edge_pads $side $entries
  set supplies {}
  foreach entry $entries {
    lassign $entry along signal master
    if {[$master getType] eq "PAD_POWER"} {
      lappend supplies [$master getName]
      continue
    }
    set wanted ""
    dict for {rule_side patterns} $side_rules {
      foreach pattern $patterns {
        if {[string match $pattern $signal]} {
          set wanted $rule_side
        }
      }
    }
    if {$wanted ne $side} {
      violation "pad of $signal is on the $side edge, not the [expr {$wanted eq "" ? "unknown" : $wanted}] one"
    }
  }
  foreach kind {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
    if {[lsearch -exact $supplies $kind] < 0} {
      violation "$side edge has no $kind"
    }
  }
  for {set i 1} {$i < [llength $entries]} {incr i} {
    set a [lindex $entries [expr {$i - 1}] 3]
    set b [lindex $entries $i 3]
    set gap [expr {$side in {north south} ? [$b xMin] - [$a xMax] : [$b yMin] - [$a yMax]}]
    set kinds [list [[lindex $entries [expr {$i - 1}] 2] getType] [[lindex $entries $i 2] getType]]
    if {$gap < 0} {
      violation "pads of [lindex $entries [expr {$i - 1}] 1] and [lindex $entries $i 1] overlap"
    } elseif {$gap == 0 && "PAD_POWER" in $kinds} {
      violation "supply pad abuts the pad of [lindex $entries $i 1] on the $side edge"
    }
  }
}
# each forwarded clock between its own data pads, the north and south
# links on the west half of their edge
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {side clock pattern west_half} {west adc_dco_a adc_a_* 0 north adc_dco_b adc_b_* 1 south pos_clk pos_* 1} {
  set before 0
  set after 0
  set seen_clock 0
  foreach entry [dict get $edge_pads $side] {
    lassign $entry along signal
    if {$signal eq $clock} {
      set seen_clock 1
    } elseif {[string match $pattern $signal]} {
      incr [expr {$seen_clock ? "after" : "before"}]
      if {$west_half && $along > $middle_x} {
        violation "pad of $signal is on the east half of the $side edge"
      }
    }
  }
  if {!$seen_clock || abs($before - $after) > 1} {
    violation "$clock is not in the middle of its link's pads ($before before, $after after)"
  } else {
    pass "$clock in the middle of its link on the $side edge ($before and $after pads)"
  }
}
pass "pads on [join [lmap side {west north south east} {format "%s %d" $side [llength [dict get $edge_pads $side]]}] {, }]"

# SRAM read registers against their pin edges, on the 130 MHz grade: within
# 40 um of the edge (the macro halo of 10 um and the few rows that
# legalization takes) and 60 um of the pin along it, where the registers
# crowd at pins that lie closer together than the registers' width
if {$read_registers_at_pins} {
  set reach [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
  set reach_sideways [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
  foreach macro $macros {
    set box [$macro getBBox]
    set edge [pin_edge $macro]
    set near 0
    set far {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
          continue
        }
        set cell [$inst getBBox]
        set distance [expr {$edge eq "bottom" ? [$box yMin] - [$cell yMax] : [$cell yMin] - [$box yMax]}]
        set sideways [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x)}]
        if {$distance < 0 || $distance > $reach || $sideways > $reach_sideways} {
          lappend far [format "%s (%.1f um from the edge, %.1f um beside its pin)" [$inst getName] \
            [microns $distance] [microns $sideways]]
        } else {
          incr near
        }
      }
    }
    if {[llength $far]} {
      violation "[$macro getName]: [llength $far] read registers away from the pin edge, such as [lindex $far 0]"
    } elseif {$near == 0} {
      violation "[$macro getName]: no read register found at its data pins"
    } else {
      pass "[$macro getName]: $near read registers within 40 um of the $edge edge and 60 um of their pins"
    }
  }
}

# scan chains, traced back from each scan output pad
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Repair puts buffers, delay cells and pairs of inverters into scan nets.
proc through_buffers {iterm} {
  set inverted 0
  while {$iterm ne "" && [regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName] -> kind]} {
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set inst [$iterm getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm [driver [$input getNet]]
      }
    }
  }
  if {$inverted} {
    violation "odd number of inverters ahead of [expr {$iterm eq "" ? "an open net" : [[$iterm getInst] getName]}]"
  }
  return $iterm
}
set scan_enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set lengths {}
set in_chains 0
set chains 0
foreach pad [lsort [lmap inst $pads {$inst getName}]] {
  if {![regexp {^u_pad_scan_out_(\d+)$} $pad -> index]} {
    continue
  }
  incr chains
  set iterm [through_buffers [driver [[[$block findInst $pad] findITerm c2p] getNet]]]
  set flops 0
  set lockups 0
  set last ""
  set start ""
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {$last eq ""} {
        set last $inst
      }
      incr flops
      set enable [through_buffers [driver [[$inst findITerm SCE] getNet]]]
      if {$enable eq "" || [$enable getNet] ne $scan_enable_net} {
        violation "scan enable of [$inst getName] does not come from the scan_en pad"
      }
      set iterm [through_buffers [driver [[$inst findITerm SCD] getNet]]]
    } elseif {$master eq "sg13g2_dllrq_1"} {
      incr lockups
      set iterm [through_buffers [driver [[$inst findITerm D] getNet]]]
    } else {
      set start [$inst getName]
      break
    }
  }
  if {$start ne "u_pad_scan_in_$index"} {
    violation "chain $index does not start at the scan_in\[$index\] pad ([expr {$start eq "" ? "open" : $start}])"
  }
  if {$last eq ""} {
    violation "chain $index ends at no flop"
  } else {
    set data [driver [[$last findITerm D] getNet]]
    if {$data eq "" || [[[$data getInst] getMaster] isPad] || [string match sg13g2_tie* [[[$data getInst] getMaster] getName]]} {
      violation "chain $index ends on [$last getName], whose data comes from a pad or a constant"
    }
  }
  lappend lengths $flops
  incr in_chains $flops
  pass "chain $index: $flops flops, $lockups lockup latches, scan_in\[$index\] to scan_out\[$index\]"
}
# scan_en reaches the flops through a buffer tree within the fanout limit
set level [list $scan_enable_net]
set depth 0
set widest 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
if {$widest > 8 || $depth < 3} {
  violation "scan_en has no buffer tree (depth $depth, widest fanout $widest)"
} else {
  pass "scan_en buffer tree: $depth levels, fanout at most $widest"
}

set scan_flops 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chains != 4} {
  violation "$chains chains instead of 4"
} elseif {[tcl::mathfunc::min {*}$lengths] == 0 || [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
  violation "chain lengths $lengths differ by more than 10 %"
}
if {$in_chains != $scan_flops} {
  violation "$in_chains flops in chains of $scan_flops scan flops"
}

} message]} {
  puts "FAIL: check stopped: $message"
  exit 1
}

if {$violations > 0} {
  puts "FAIL: floorplan check, $violations violations"
  exit 1
}
puts "PASS: floorplan check"
exit 0
