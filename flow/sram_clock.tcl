# SRAM clock pins on the register tree

# Each SRAM clock pin is hung on a net of the core clock's tree, so that it
# is clocked a little ahead of the registers. The lead helps the read path
# out of the SRAM and hold at its inputs. At 0.15 ns the SRAMs set the
# earliest arrival of the whole tree, so it is kept to 0.05 ns.
set block [ord::get_db_block]
set sram_lead 0.05
set fanout_limit 8
estimate_parasitics -placement

# mean register latency of the core clock
set core_period [get_property [get_clocks core_clk] period]
set sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne "core_clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < $core_period / 2.0} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 64 "No register of the core clock has a clock arrival within half a period, so there is no clock tree to hang the SRAM clocks on."
}
set target [expr {$sum / $count - $sram_lead}]
puts [format "SRAM clocks: register latency %.3f ns over %d pins, target %.3f ns" [expr {$sum / $count}] $count $target]

# The net at the top of a run of clock buffers and inverters above a net:
# the clock pad or mux output for the register tree, a clock gate's output
# for a gated branch. The tree builder sometimes drives a level with a pair
# of inverters, so they are followed too, and a net below an odd number of
# them has no root.
proc clock_tree_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {$inversions % 2 ? "" : [$net getName]}]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_inv* $master_name]} {
      incr inversions
    } elseif {![string match sg13g2_buf* $master_name]} {
      return [expr {$inversions % 2 ? "" : [$net getName]}]
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# Candidate nets: driven by a buffer or inverter on a clock net that carries
# the core clock alone, not inverted, with room for one more load.
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set net [$output getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= $fanout_limit} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne "core_clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival >= $core_period / 2.0} {
    continue
  }
  set box [$inst getBBox]
  lappend candidates [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# For each pin, the few best nets by arrival and distance are tried in
# turn, and the one whose arrival at the pin comes nearest the target kept.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name original_net
  set iterm [[$block findInst $inst_name] findITerm A_CLK]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set scored {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    # A gated branch carries the core clock too, but stops when its gate
    # closes, so only nets below the pin's own clock net qualify.
    if {[clock_tree_root $net] ne $original_net} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend scored [list [expr {abs($arrival - $target) + $distance / 2000.0}] $net $distance]
  }
  if {![llength $scored]} {
    utl::error FLW 65 "No buffer of the core clock tree below $original_net has room for the clock pin of $inst_name."
  }
  set best ""
  set best_error 1e9
  set pin [get_pins $inst_name/A_CLK]
  foreach item [lrange [lsort -real -index 0 $scored] 0 4] {
    lassign $item score net distance
    $iterm connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $distance [get_property $pin arrival_max_rise]]
    }
    $iterm disconnect
  }
  lassign $best net distance arrival
  $iterm connect $net
  puts [format "SRAM clock %s/A_CLK on %s, %.0f um away, latency %.3f ns" $inst_name [$net getName] $distance $arrival]

  # The chosen net is full now for the next pin.
  set kept {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] ne $net} {
      lappend kept $candidate
    }
  }
  set candidates $kept
}
estimate_parasitics -placement
