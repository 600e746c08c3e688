# Capture branches of the link clocks

# Each link's capture flops leave the tree and hang on short branches of
# their own, from a strong buffer right behind the clock mux at the pads:
# buffers for the rising capture and inverters for the falling one, three
# flops each. The rest of the link's domain stays on the tree behind the
# same buffer, a level or more later.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group_size 3
set fanout_limit 8

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Tree buffers and inverters that drive nothing once the flops are gone are
# removed, up towards the root.
proc remove_unloaded {net_names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $net_names]} {
    set net_names [lassign $net_names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [input_loads $net] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend net_names [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# average latency of a set of flops from one source edge, against the
# arrival of that edge at the mux output
proc branch_delay {flops mux_pin edge} {
  set sum 0.0
  set slew 0.0
  foreach flop $flops {
    set pin [get_pins [$flop getName]/CLK]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set source [get_property $mux_pin arrival_max_$edge]
  return [list [expr {$sum / [llength $flops] - $source}] $slew]
}

# mean latency of all sinks of a clock, a sink behind an inverter counted
# from the falling source edge
proc mean_latency {clock} {
  set period [get_property [get_clocks $clock] period]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {$arrival >= $period / 2.0} {
      set arrival [expr {$arrival - $period / 2.0}]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc group_latency {flops period edge} {
  set sum 0.0
  foreach flop $flops {
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    if {$edge eq "fall"} {
      set arrival [expr {$arrival - $period / 2.0}]
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $flops]}]
}

foreach {link mux receiver} {
  adc_dco_a u_core.u_clock_mux_adc_a.u_cell u_core.u_adc_rx_a
  adc_dco_b u_core.u_clock_mux_adc_b.u_cell u_core.u_adc_rx_b
  pos_clk u_core.u_clock_mux_pos.u_cell u_core.u_pos_rx
} {
  set mux_inst [$block findInst $mux]
  if {$mux_inst eq "NULL"} {
    utl::error FLW 70 "No clock mux $mux."
  }
  # The mux keeps its larger size and drives the link's root buffer alone.
  $mux_inst swapMaster [$db findMaster sg13g2_mux2_2]
  set mux_net [[$mux_inst findITerm X] getNet]
  set root_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $receiver.capture_root_buf]
  set root [odb::dbNet_create $block $receiver.capture_root]
  $root setSigType CLOCK
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  [$root_buffer findITerm A] connect $mux_net
  [$root_buffer findITerm X] connect $root
  $root_buffer setLocation {*}[centre [list $mux_inst]]
  $root_buffer setPlacementStatus PLACED
  set old_nets {}
  set cells(rise) {}
  set cells(fall) {}
  set flops(rise) {}
  set flops(fall) {}

  foreach edge {rise fall} {
    set members {}
    foreach inst [$block getInsts] {
      if {[string match "$receiver.capture_${edge}_q*" [$inst getName]]} {
        lassign [centre [list $inst]] x y
        lappend members [list $inst $x $y]
      }
    }
    if {![llength $members]} {
      utl::error FLW 71 "No $edge capture flops under $receiver."
    }

    # groups of neighbours along the pad edge
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set members [lsort -integer -index $axis $members]
    set count [llength $members]
    set groups [expr {int(ceil($count / double($group_size)))}]

    for {set group 0} {$group < $groups} {incr group} {
      set chunk [lmap member [lrange $members [expr {$group * $count / $groups}] \
                               [expr {($group + 1) * $count / $groups - 1}]] {lindex $member 0}]
      if {$edge eq "rise"} {
        set name $receiver.capture_clock_buf_$group
        set master sg13g2_buf_4
      } else {
        set name [expr {$group == 0 ? "$receiver.u_clock_inv.u_cell" : "$receiver.u_clock_inv.u_cell_$group"}]
        set master sg13g2_inv_4
      }
      if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 72 "Cell $name exists already."
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$inst findITerm A] connect $root
      [output_iterm $inst] connect $net
      foreach flop $chunk {
        set clock_pin [$flop findITerm CLK]
        lappend old_nets [[$clock_pin getNet] getName]
        $clock_pin disconnect
        $clock_pin connect $net
      }
      $inst setLocation {*}[centre $chunk]
      $inst setPlacementStatus PLACED
      lappend cells($edge) $inst
      lappend flops($edge) {*}$chunk
    }
  }
  set removed [remove_unloaded [lsort -unique $old_nets]]
  if {[input_loads $root] > $fanout_limit} {
    utl::error FLW 73 "Clock mux $mux drives [input_loads $root] loads."
  }

  # Sizes: the pair of buffer and inverter whose branches differ least at
  # the slow corner, the shorter branch among near ties, with a clock slew
  # at the flops under 0.18 ns.
  set mux_pin [get_pins $mux/X]
  set best ""
  set best_score 1e9
  foreach rise_master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    foreach fall_master {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} {
      foreach inst $cells(rise) {
        $inst swapMaster [$db findMaster $rise_master]
      }
      foreach inst $cells(fall) {
        $inst swapMaster [$db findMaster $fall_master]
      }
      estimate_parasitics -placement
      lassign [branch_delay $flops(rise) $mux_pin rise] rise_delay rise_slew
      lassign [branch_delay $flops(fall) $mux_pin fall] fall_delay fall_slew
      if {max($rise_slew, $fall_slew) > 0.18} {
        continue
      }
      set score [expr {abs($rise_delay - $fall_delay) + 0.1 * max($rise_delay, $fall_delay)}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $rise_master $fall_master $rise_delay $fall_delay]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 74 "No size of the capture branches of $link keeps the clock slew under 0.18 ns."
  }
  lassign $best rise_master fall_master rise_delay fall_delay
  foreach inst $cells(rise) {
    $inst swapMaster [$db findMaster $rise_master]
  }
  foreach inst $cells(fall) {
    $inst swapMaster [$db findMaster $fall_master]
  }
  # The sign-off holds the port registers to the mean clock arrival of the
  # whole domain. The falling edge leaves the pad about 0.6 ns after the
  # rising one, so the two capture groups straddle the mean only if both
  # branches start later, by buffers in front of them at the root.
  set period [get_property [get_clocks $link] period]
  set stages {}
  while {1} {
    estimate_parasitics -placement
    set rise_latency [group_latency $flops(rise) $period rise]
    set fall_latency [group_latency $flops(fall) $period fall]
    set shift [expr {[mean_latency $link] - ($rise_latency + $fall_latency) / 2.0}]
    if {$shift < 0.05 || [llength $stages] >= 4} {
      break
    }
    set stage [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $receiver.capture_delay_[llength $stages]]
    set stage_net [odb::dbNet_create $block $receiver.capture_delay_[llength $stages]_clock]
    $stage_net setSigType CLOCK
    foreach inst [concat $cells(rise) $cells(fall)] {
      set input [$inst findITerm A]
      set head [$input getNet]
      $input disconnect
      $input connect $stage_net
    }
    [$stage findITerm A] connect $head
    [$stage findITerm X] connect $stage_net
    $stage setLocation {*}[centre [list $root_buffer]]
    $stage setPlacementStatus PLACED
    lappend stages $stage
  }
  puts [format "Link %s: %d delay stages, capture groups at %.3f and %.3f ns, %.3f ns from the domain's mean" \
    $link [llength $stages] $rise_latency $fall_latency $shift]

  foreach inst [concat [list $mux_inst $root_buffer] $stages $cells(rise) $cells(fall)] {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[output_iterm $inst] getNet] getName]]
  }
  puts [format "Link %s: %d rising and %d falling capture flops on %s and %s, branches %.3f and %.3f ns, %d tree cells removed" \
    $link [llength $flops(rise)] [llength $flops(fall)] $rise_master $fall_master $rise_delay $fall_delay $removed]
}
global_connect
estimate_parasitics -placement
