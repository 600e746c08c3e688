# core_clk legs into the clock muxes

# In the shift mode each clock mux hands core_clk to a link's or the SPI's
# flops, on a tree that was built and balanced for the link clock. The
# mux's core_clk input is moved to the core tree net whose arrival brings
# those flops into the middle of the core tree's window. The functional
# mode never passes this input, so its timing stays as it was.
set block [ord::get_db_block]
set fanout_limit 8
set period [get_property [get_clocks core_clk] period]

proc driven_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] ||
        ([string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [driven_pin $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } elseif {![string match sg13g2_*lgcp* $master]} {
      lappend sinks [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return $sinks
}

# Tree delay of a sink from the edge that triggers it, at the pad's output.
# The pad passes a falling edge later than a rising one, so each sink
# counts from its own edge.
proc tree_delay {pin_name edge} {
  set pin [get_pins $pin_name]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  set pad [get_pins u_pad_core_clk/p2c]
  if {$edge eq "rise"} {
    return [expr {min($rise, $fall) - [get_property $pad arrival_max_rise]}]
  }
  return [expr {max($rise, $fall) - [get_property $pad arrival_max_fall]}]
}

# whether a net hangs below the core_clk pad through buffers and an even
# number of inverters alone, away from clock gates and muxes
proc on_core_tree {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "u_pad_core_clk"} {
      return [expr {$inversions % 2 == 0}]
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 0
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc window {pins edges} {
  set delays {}
  foreach pin $pins {
    set delay [tree_delay $pin [dict get $edges $pin]]
    if {$delay ne ""} {
      lappend delays $delay
    }
  }
  if {![llength $delays]} {
    return {}
  }
  set delays [lsort -real $delays]
  return [list [lindex $delays 0] [lindex $delays end]]
}

# shift-mode window with a mux's flops, and their offset as a tie-break
proc leg_score {low high core_min core_max distance} {
  set width [expr {max($high, $core_max) - min($low, $core_min)}]
  set offset [expr {abs(($low + $high) / 2.0 - ($core_min + $core_max) / 2.0)}]
  return [expr {$width + 0.1 * $offset + 0.05 * $distance / 1000.0}]
}

# clock muxes: cells with a select input between two clocks
set muxes {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A1]
  if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
    continue
  }
  lappend muxes $inst
}
if {![llength $muxes]} {
  utl::error FLW 80 "No clock mux with core_clk on its A1 input."
}

# Arrivals are taken with test_mode high, as in the shift mode. Each
# pin's delays then count from the core_clk pad alone.
set_case_analysis 1 [get_ports test_mode]
clock_estimates

set mux_sinks [dict create]
set behind {}
foreach mux $muxes {
  set sinks [clock_sinks [[driven_pin $mux] getNet]]
  dict set mux_sinks [$mux getName] $sinks
  lappend behind {*}$sinks
}
set edges [dict create]
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock core_clk -clock_pins] {
    dict set edges [get_full_name $pin] $edge
  }
}
set core_sinks {}
dict for {name edge} $edges {
  if {$name ni $behind} {
    lappend core_sinks $name
  }
}
foreach name $behind {
  if {![dict exists $edges $name]} {
    utl::error FLW 85 "$name is behind a clock mux but not clocked by core_clk in the shift mode."
  }
}
lassign [window $core_sinks $edges] core_min core_max
if {$core_min eq ""} {
  utl::error FLW 81 "No sink of core_clk has an arrival."
}
set core_middle [expr {($core_min + $core_max) / 2.0}]
puts [format "Shift legs: core tree window %.3f to %.3f ns over %d sinks" $core_min $core_max [llength $core_sinks]]

# candidate nets of the core tree with room for one more load
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [driven_pin $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [load_count $net] >= $fanout_limit || ![on_core_tree $net]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set box [$inst getBBox]
  lappend candidates [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $candidates]} {
  utl::error FLW 82 "No net of the core clock tree can take a clock mux input."
}

# Each leg is tried on the few nets nearest the arrival it needs, and the
# one that centres the mux's flops best on the core window is kept.
set dbu [$block getDbUnitsPerMicron]
foreach mux $muxes {
  set mux_name [$mux getName]
  set sinks [dict get $mux_sinks $mux_name]
  lassign [window $sinks $edges] low high
  if {$low eq ""} {
    utl::error FLW 83 "No flop behind $mux_name has a core_clk arrival."
  }
  set input [$mux findITerm A1]
  set original [$input getNet]

  # The link hook holds the mux fixed, so it is freed while its leg moves.
  set fixed [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  set input_arrival [get_property [get_pins $mux_name/A1] arrival_max_rise]
  set wanted [expr {$input_arrival + $core_middle - ($low + $high) / 2.0}]
  set box [$input getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set scored {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend scored [list [expr {abs($arrival - $wanted) + $distance / 2000.0}] $net $distance]
  }
  # Legs are judged by the shift-mode window over the core tree and the
  # mux's flops, then by how far the flops sit off the core window's middle.
  set best [list $original 0.0 $low $high]
  set best_score [leg_score $low $high $core_min $core_max 0.0]
  set before [expr {abs(($low + $high) / 2.0 - $core_middle)}]
  foreach item [lrange [lsort -real -index 0 $scored] 0 11] {
    lassign $item score net distance
    $input disconnect
    $input connect $net
    clock_estimates
    lassign [window $sinks $edges] try_low try_high
    set try_score [leg_score $try_low $try_high $core_min $core_max $distance]
    if {$try_score < $best_score} {
      set best_score $try_score
      set best [list $net $distance $try_low $try_high]
    }
  }
  lassign $best net distance low high
  $input disconnect
  $input connect $net

  # A tree buffer left without loads goes, with any above it that it was
  # the only load of.
  while {$original ne "NULL" && [load_count $original] == 0} {
    set driver [$original getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set driver [$driver getInst]
    set above [[$driver findITerm A] getNet]
    puts "Shift legs: [$driver getName] removed, it drove [$original getName] alone"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $original
    set original $above
  }
  $mux setDoNotTouch $fixed
  puts [format "Shift leg of %s on %s, %.0f um away: flops at %.3f to %.3f ns, middle %.3f ns off the core window's (was %.3f)" \
    $mux_name [$net getName] $distance $low $high [expr {abs(($low + $high) / 2.0 - $core_middle)}] $before]

  # the chosen net is full now for the next mux
  set kept {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] ne $net || [load_count $net] < $fanout_limit} {
      lappend kept $candidate
    }
  }
  set candidates $kept
}

set_case_analysis 0 [get_ports test_mode]
clock_estimates
