# Core clock tree evened out on global routes

# The tree builder prices wires from the placement. On the global routes
# most of the tree comes out faster, but a branch whose buffers drive long
# wires comes out later, so the skew of the routed chip was twice that of
# the tree. The tree is therefore judged here on a first global route:
# buffers whose whole subtree is late are made stronger, and the core_clk
# legs into the clock muxes are placed for the shift mode. The stock global
# route and its timing repair follow with the changed tree.
set block [ord::get_db_block]
set db [ord::get_db]
set strongest sg13g2_buf_16
set late_limit 0.15

# Each estimate follows an incremental route of the nets that changed.
proc clock_estimates {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# functional sinks of core_clk with their delays from the pad's output,
# each at its own edge, latest first
proc core_sinks {} {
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
    utl::error FLW 90 "No sink of core_clk has an arrival."
  }
  return [lsort -real -decreasing -index 0 $sinks]
}

# earliest sink delay below a tree buffer
proc subtree_earliest {net pad_rise} {
  set earliest 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set below [driven_net $inst]
      if {$below ne "NULL"} {
        set earliest [expr {min($earliest, [subtree_earliest $below $pad_rise])}]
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

global_route
estimate_parasitics -global_routing
global_route -start_incremental

# Late subtrees: the latest sink's path is followed up to its clock gate or
# the pad, and each buffer on it whose every sink is later than the median
# is made the strongest.
set sinks [core_sinks]
set median [lindex $sinks [expr {[llength $sinks] / 2}] 0]
puts [format "Clock balance: core_clk sinks from %.3f to %.3f ns, median %.3f ns" \
  [lindex $sinks end 0] [lindex $sinks 0 0] $median]
set upsized 0
for {set round 0} {$round < 40} {incr round} {
  set sinks [core_sinks]
  lassign [lindex $sinks 0] latest pin_name
  if {$latest - $median <= $late_limit} {
    break
  }
  set pad_rise [get_property [get_pins u_pad_core_clk/p2c] arrival_max_rise]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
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
        [[$inst getMaster] getName] ne $strongest && [subtree_earliest $net $pad_rise] > $median} {
      $inst swapMaster [$db findMaster $strongest]
      lappend changed [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  if {![llength $changed]} {
    puts [format "Clock balance: %s at %.3f ns has no buffer left to strengthen" $pin_name $latest]
    break
  }
  incr upsized [llength $changed]
  clock_estimates
}
set sinks [core_sinks]
puts [format "Clock balance: %d buffers made %s, sinks now from %.3f to %.3f ns" \
  $upsized $strongest [lindex $sinks end 0] [lindex $sinks 0 0]]

source [file join [file dirname [info script]] shift_clock_legs.tcl]

global_route -end_incremental
detailed_placement
