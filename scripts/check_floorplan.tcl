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

if {[catch {
  # flow settings
  set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
  set settings [dict create]
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
  foreach name {CORE_UTILIZATION MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
      error "$config_file sets no $name"
    }
  }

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
foreach inst $bank {
  set box [$inst getBBox]
  if {[$box xMin] != $bank_left} {
    violation "[$inst getName] does not line up with u_set0_ord1 (bit k of both sets at the same x)"
  }
  set east_gap [microns [expr {[$core xMax] - [$box xMax]}]]
  if {abs($east_gap - 40.0) > 0.5} {
    violation [format "[$inst getName] stands %.2f um in from the east core edge, not 40" $east_gap]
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
if {$slot < 40.0} {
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
foreach inst $cells {
  if {[regexp {^u_core\.u_fit\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]
      && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    dict lappend lanes $lane $inst
  }
}
if {[dict size $lanes] != 2 && [dict size $lanes] != 4} {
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
  puts "check_floorplan: $violations violations"
  exit 1
}
puts "check_floorplan: passed"
exit 0
