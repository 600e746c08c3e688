# Late core clock branches strengthened on the extracted routed wires

# The global-route estimate that flow/clock_balance.tcl judges the tree on
# comes out early for some branches once routed: on the four-lane
# derivative the lower channel's lane registers arrived at 2.19 ns from the
# pad at the slow corner, 0.23 ns after the latest sink of the estimate,
# and the tree's skew was 0.49 ns in the functional mode and 0.51 ns in the
# shift mode against the plan's 0.5 ns. This step repeats the balance on
# the extracted parasitics of the routed chip: the path of the latest sink
# is followed up to its clock gate or the pad, and every buffer on it whose
# whole subtree is later than the median is made the strongest. The
# routed repair then legalises the buffers and routes again the nets that
# changed. A configuration turns it on with ROUTED_CLOCK_LATE_LIMIT, the
# lateness over the median (ns) that is left alone.
set routed_block [ord::get_db_block]
set routed_strongest sg13g2_buf_16
set routed_late_limit $::env(ROUTED_CLOCK_LATE_LIMIT)

proc routed_driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# functional sinks of core_clk with their delays from the pad's output, each
# at its own edge, latest first
proc routed_core_sinks {} {
  set pad [get_pins u_pad_core_clk/p2c]
  set pad_rise [get_property $pad arrival_max_rise]
  set pad_fall [get_property $pad arrival_max_fall]
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock core_clk -clock_pins] {
      if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "core_clk"} {
        continue
      }
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$rise eq "" || $fall eq ""} {
        continue
      }
      set delay [expr {$edge eq "rise" ? min($rise, $fall) - $pad_rise : max($rise, $fall) - $pad_fall}]
      lappend sinks [list $delay [get_full_name $pin]]
    }
  }
  if {![llength $sinks]} {
    utl::error FLW 95 "No sink of core_clk has an arrival on the routed wires."
  }
  return [lsort -real -decreasing -index 0 $sinks]
}

# earliest sink delay below a tree buffer
proc routed_subtree_earliest {net pad_rise} {
  set earliest 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set below [routed_driven_net $inst]
      if {$below ne "NULL"} {
        set earliest [expr {min($earliest, [routed_subtree_earliest $below $pad_rise])}]
      }
    } else {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1 && [get_property $pin arrival_max_rise] ne ""} {
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise] - $pad_rise)}]
      }
    }
  }
  return $earliest
}

set sinks [routed_core_sinks]
set median [lindex $sinks [expr {[llength $sinks] / 2}] 0]
puts [format "Routed clock balance: core_clk sinks from %.3f to %.3f ns, median %.3f ns" \
  [lindex $sinks end 0] [lindex $sinks 0 0] $median]
set upsized 0
for {set round 0} {$round < 40} {incr round} {
  set sinks [routed_core_sinks]
  lassign [lindex $sinks 0] latest pin_name
  if {$latest - $median <= $routed_late_limit} {
    break
  }
  set pad_rise [get_property [get_pins u_pad_core_clk/p2c] arrival_max_rise]
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set changed {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      break
    }
    if {![$inst isDoNotTouch] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
        [[$inst getMaster] getName] ne $routed_strongest && [routed_subtree_earliest $net $pad_rise] > $median} {
      lappend changed [list $inst [[$inst getMaster] getName]]
      $inst swapMaster [[ord::get_db] findMaster $routed_strongest]
    }
    set net [[$inst findITerm A] getNet]
  }
  if {![llength $changed]} {
    puts [format "Routed clock balance: %s at %.3f ns has no buffer left to strengthen" $pin_name $latest]
    break
  }
  # A stronger buffer loads the net above it, which can make other sinks
  # later. A round that does not bring the latest sink earlier is undone.
  set now [lindex [routed_core_sinks] 0 0]
  if {$now >= $latest} {
    foreach change $changed {
      lassign $change inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "Routed clock balance: strengthening the path to %s left the latest sink at %.3f ns, undone" $pin_name $now]
    break
  }
  incr upsized [llength $changed]
}
set sinks [routed_core_sinks]
puts [format "Routed clock balance: %d buffers made %s, sinks now from %.3f to %.3f ns" \
  $upsized $routed_strongest [lindex $sinks end 0] [lindex $sinks 0 0]]
