# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4

# The pads' pins are placed, so the flow skipped the first placement. The
# chains are stitched on a placement of our own instead. Only the tie cells
# that the floorplan put beside their loads have places yet.
set cells 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {2 * $placed < $cells} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# pad pins of the chains
proc pad_net {pad pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "No pad $pad."
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "${pad}_${pin}"]
  }
  return [$iterm getNet]
}
set scan_enable [pad_net u_pad_scan_en p2c]

# The clock tree that a flop hangs on: its clock net traced back through
# buffers, inverters and clock gates to a mux, a pad or another source.
# Each inverter on the way flips the edge.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  set edge rise
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
      set net [[$driver findITerm A] getNet]
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } else {
      break
    }
  }
  return "[$net getName] $edge"
}

# A flop must not end a chain if it is the first stage of a synchronizer:
# its data comes from another clock tree, a pad or a constant.
proc first_stage {inst tree} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isPad] || [string match sg13g2_tie* [$master getName]]} {
        return 1
      }
      if {[string match sg13g2_sdf* [$master getName]] && [clock_tree [$iterm getInst]] ne $tree} {
        return 1
      }
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# flops with their places and trees
set flops {}
set tree_size [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set tree [clock_tree $inst]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $tree]
    dict incr tree_size $tree
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 41 "Only [llength $flops] scan flops."
}

# The largest tree, the core clock's, closes every chain.
set main_tree ""
dict for {tree size} $tree_size {
  if {$main_tree eq "" || $size > [dict get $tree_size $main_tree]} {
    set main_tree $tree
  }
}

# Order a set of flops from east to west along the lower half and back
# along the upper half, as a snake of columns, so that a chain leaves and
# returns on the east side where its pads are.
proc snake {items} {
  if {[llength $items] < 2} {
    return $items
  }
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set column [expr {max(10000, min(100000, int(sqrt(3.0 * $area / [llength $items]))))}]
  set order {}
  foreach half {lower upper} direction {-1 1} {
    set columns [dict create]
    foreach item $items {
      if {($half eq "lower") == ([lindex $item 2] < $middle)} {
        dict lappend columns [expr {[lindex $item 1] / $column}] $item
      }
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set up 1
    foreach key $keys {
      set members [lsort -integer -index 2 [dict get $columns $key]]
      if {!$up} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      set up [expr {!$up}]
    }
  }
  return $order
}

# Equal shares of the flops by height, chain 0 lowest, matching the order
# of the scan pads on the east edge.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain flops lockups trees"
set listing {}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]

  # one run per clock tree, the main tree last
  set runs [dict create]
  foreach item $share {
    dict lappend runs [lindex $item 3] $item
  }
  set trees [lsort [dict keys $runs]]
  if {[lsearch -exact $trees $main_tree] >= 0} {
    set trees [concat [lsearch -all -inline -not -exact $trees $main_tree] [list $main_tree]]
  }
  set order {}
  foreach tree $trees {
    lappend order [snake [dict get $runs $tree]]
  }

  # The chain also opens with one flop of the main tree. The flow times
  # scan_in against the core clock in functional mode only, where a first
  # flop on a link or SPI tree takes another clock and its hold goes
  # unrepaired, though in shift mode it sits behind a tree 2 to 3 ns deep.
  if {[llength $order] > 1 && [lindex $order end 0 3] eq $main_tree} {
    set main_run [lindex $order end]
    set order [concat [list [lrange $main_run 0 0]] [lrange $order 0 end-1] [list [lrange $main_run 1 end]]]
  }

  # move the last flop that is not a synchronizer's first stage to the end
  set last_run [lindex $order end]
  set tree [lindex $last_run 0 3]
  for {set i [expr {[llength $last_run] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $last_run $i 0] $tree]} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 42 "Chain $chain has no flop that may end it."
  }
  set last_run [concat [lreplace $last_run $i $i] [list [lindex $last_run $i]]]
  lset order end $last_run

  # stitch, with a lockup latch where the chain changes tree
  set previous_q [pad_net u_pad_scan_in_$chain p2c]
  set lockups 0
  set previous_inst ""
  foreach run $order {
    if {$previous_inst ne ""} {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set reset [odb::dbNet_create $block ${name}_reset]
      set q [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $reset
      [$latch findITerm RESET_B] connect $reset
      [$latch findITerm D] connect $previous_q
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $q
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous_inst getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous_q $q
      incr lockups
    }
    foreach item $run {
      set inst [lindex $item 0]
      [$inst findITerm SCD] connect $previous_q
      [$inst findITerm SCE] connect $scan_enable
      set q_term [$inst findITerm Q]
      if {[$q_term getNet] eq "NULL"} {
        $q_term connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous_q [$q_term getNet]
      set previous_inst $inst
      lappend listing "$chain [$inst getName] [lindex $item 3]"
    }
  }

  # The scan output pad was tied low in the netlist. The tie goes if it
  # drove nothing else.
  set out_term [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous_q
  if {$old_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "$chain [llength $share] $lockups [llength $trees]"
}

puts $report "\nchain flop tree edge"
puts $report [join $listing "\n"]
close $report
puts "Scan: $total flops in $chain_count chains, see scan_chains.rpt"

source [file join [file dirname [info script]] scan_enable_tree.tcl]

# supplies of the latches, ties and buffers added here
global_connect
