# Clock skew and insertion delay from the sink pins, one mode and corner per session

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks"}]
# the specification's limits, or a level's own tighter plan
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]
# a level that holds its registers alone to a tighter skew than every sink
set register_skew_limit [expr {[info exists ::env(REGISTER_SKEW_LIMIT)] ? $::env(REGISTER_SKEW_LIMIT) : ""}]

proc fail {message} {
  global mode corner
  puts "FAIL: clock report, $mode mode, $corner corner: $message"
  exit 1
}

if {[catch {
  # views of the corner
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  source flow/corners.tcl
  set libs [corners::liberty $corner]
  foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
                 $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                 $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef] {
    read_lef $lef
  }
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
  if {![file readable $::env(DEF_FILE)]} {
    error "no layout $::env(DEF_FILE)"
  }
  read_def $::env(DEF_FILE)
  set block [ord::get_db_block]

  # Clocks are propagated once a tree is built. Before that one net still
  # drives hundreds of clock pins, and its delay would mean nothing.
  set widest 0
  foreach net [$block getNets] {
    set clock_pins 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr clock_pins
      }
    }
    set widest [expr {max($widest, $clock_pins)}]
  }
  set tree_built [expr {$widest <= 64}]
  set ::clock_tree_built $tree_built
  set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "flow/yasp_$mode.sdc"}]
  if {![file readable $sdc]} {
    error "no constraints $sdc for the $mode mode"
  }
  read_sdc $sdc

  # parasitics: a given SPEF, else extracted from the wires, else estimated
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "no SPEF $spef"
    }
    read_spef $spef
    set parasitics "SPEF $spef"
  } elseif {$routed} {
    # The wires are extracted as the sign-off extracts them
    # (flow/corners.tcl), once for every check of the same layout, and
    # each corner reads its own copy.
    set nominal $out_dir/extracted_nominal.spef
    set spef $out_dir/extracted_$corner.spef

    # A net that shares its name with an instance, such as a clock root
    # buffer and its output, reads back from SPEF as that instance's pins
    # and loses its parasitics. Such nets get a suffix in this session.
    foreach net [$block getNets] {
      if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
      }
    }
    if {![file exists $nominal] || [file mtime $nominal] < [file mtime $::env(DEF_FILE)]} {
      corners::extract $nominal
    }
    if {![file exists $spef] || [file mtime $spef] < [file mtime $nominal]} {
      corners::corner_spef $nominal $corner $spef.[pid]
      file rename -force $spef.[pid] $spef
    }
    read_spef $spef
    set parasitics "extracted as the sign-off, capacitance x [corners::scale $corner]"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
} message]} {
  fail "cannot load the design: $message"
}

# Sinks are the register, latch and SRAM clock pins that the mode's clock
# reaches. In the shift mode the clock muxes add the link and SPI flops to
# core_clk. Each sink is timed from the edge that triggers it, at the late
# arrival, so the derate is the same on every sink.
#
# The input pad passes a falling edge about 0.6 ns later than a rising one
# at the slow corner. That shortens the high phase but is not skew, so the
# tree's skew takes each sink from its own edge at the pad's output, and
# the insertion delay is taken from the chip's clock pin.
proc pad_output {clock} {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set pin [get_pins -quiet u_pad_$port/p2c]
  if {[llength $pin] != 1} {
    error "no input pad u_pad_$port on the clock pin $port"
  }
  return $pin
}

# Of a pin's two arrivals, one comes from the edge that triggers it, within
# half a period, and the other from the opposite edge.
proc edge_latency {pin edge half} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set first [expr {min($rise, $fall)}]
  set second [expr {max($rise, $fall)}]
  if {$first >= $half || $second < $half} {
    error "cannot tell the edges apart at [get_full_name $pin]: rise $rise ns, fall $fall ns, half period $half ns"
  }
  return [expr {$edge eq "rise" ? $first : $second - $half}]
}

set rows {}
if {[catch {
  # Clock gates are listed but are not sinks. A gate's clock pin lies ahead
  # of the flops behind it by the gate and its branch, and the sign-off
  # times the enable against that pin. A gate is a cell that checks an input
  # against a pin which it also passes to an output.
  set gate_pins {}
  set gate_inputs [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $gate_inputs $master]} {
      set checked {}
      set passed {}
      foreach cell [get_lib_cells -quiet */$master] {
        foreach arcs [$cell timing_arc_sets] {
          if {[$arcs from] eq "NULL"} {
            continue
          }
          switch -- [$arcs role] {
            setup {lappend checked [[$arcs from] name]}
            combinational {lappend passed [[$arcs from] name]}
          }
        }
      }
      set inputs {}
      foreach input [lsort -unique $checked] {
        if {$input in $passed} {
          lappend inputs $input
        }
      }
      dict set gate_inputs $master $inputs
    }
    foreach input [dict get $gate_inputs $master] {
      lappend gate_pins [get_pins [$inst getName]/$input]
    }
  }

  # The timer builds its graph on the first report, and a pin's arrival
  # cannot be read before that.
  report_worst_slack -max
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set half [expr {[get_property $clock period] / 2.0}]
    set root [pad_output $clock]
    set root_delay(rise) [get_property $root arrival_max_rise]
    set root_delay(fall) [expr {[get_property $root arrival_max_fall] - $half}]
    set all {}
    foreach edge {rise fall} {
      set latencies {}
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set clocks [lmap item [get_property $pin clocks] {get_name $item}]
        if {$name ni $clocks} {
          continue
        }
        if {[llength $clocks] > 1} {
          error "[get_full_name $pin] is clocked by [join $clocks {, }]"
        }
        set latency [edge_latency $pin $edge $half]
        lappend latencies [list $latency [get_full_name $pin] [expr {$latency - $root_delay($edge)}]]
      }
      if {[llength $latencies] > 0} {
        lappend rows [list $name $edge {*}[lsort -real -index 0 $latencies]]
        lappend all {*}$latencies
      }
      if {$name eq "core_clk"} {
        set core_edge($edge) [lsort -real -index 2 $latencies]
      }
    }
    set pad_rows($name) [format "%-10s %9.3f %9.3f %9.3f  %s" $name $root_delay(rise) $root_delay(fall) \
      [expr {$root_delay(fall) - $root_delay(rise)}] [get_full_name $root]]
    if {$name eq "core_clk"} {
      if {[llength $all] == 0} {
        error "core_clk reaches no sink"
      }
      set core [lsort -real -index 0 $all]
      set core_tree [lsort -real -index 2 $all]

      # gates at the rising edge that they pass on
      set gates {}
      foreach pin $gate_pins {
        if {$name in [lmap item [get_property $pin clocks] {get_name $item}]} {
          set rise [get_property $pin arrival_max_rise]
          set edge [expr {$rise < $half ? "rise" : "fall"}]
          set latency [expr {$edge eq "rise" ? $rise : $rise - $half}]
          lappend gates [list $latency [get_full_name $pin] [expr {$latency - $root_delay($edge)}]]
        }
      }
      set gates [lsort -real -index 2 $gates]
    }
  }
} message]} {
  fail $message
}
if {![info exists core]} {
  fail "no clock core_clk"
}

# every SRAM clock pin must be among the core clock's sinks
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set macro_sinks 0
foreach item $core {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $item 1]]]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    incr macro_sinks
  }
}
if {$macro_sinks != $macros} {
  fail "core_clk reaches $macro_sinks clock pins of the $macros SRAMs"
}

proc summary {name edge latencies {index 0}} {
  set first [lindex $latencies 0]
  set last [lindex $latencies end]
  return [format "%-10s %-5s %6d %9.3f %9.3f %8.3f  %s  %s" $name $edge [llength $latencies] \
    [lindex $first $index] [lindex $last $index] [expr {[lindex $last $index] - [lindex $first $index]}] \
    [lindex $last 1] [lindex $first 1]]
}

set heading [format "%-10s %-5s %6s %9s %9s %8s  %s  %s" clock edge sinks min_ns max_ns skew_ns latest earliest]
set report "Arrivals from the chip's clock pin, by the edge that triggers each sink\n\n$heading"
foreach row $rows {
  append report "\n" [summary {*}[lrange $row 0 1] [lrange $row 2 end]]
}
append report "\n" [summary core_clk both $core]
append report "\n\nInput pad delay of each edge\n\n"
append report [format "%-10s %9s %9s %9s  %s" clock rise_ns fall_ns fall-rise pad_output]
foreach name [lsort [array names pad_rows]] {
  append report "\n" $pad_rows($name)
}
append report "\n\nTree delay from the pad's output over every sink of core_clk, each from its own edge\n\n$heading"
foreach edge {rise fall} {
  if {[llength $core_edge($edge)] > 0} {
    append report "\n" [summary core_clk $edge $core_edge($edge) 2]
  }
}
append report "\n" [summary core_clk tree $core_tree 2]
append report "\n\nClock gates of core_clk, from the pad's output, not counted as sinks\n\n"
append report [format "%-10s %-5s %6s %9s %9s %8s  %s  %s" clock edge gates min_ns max_ns spread_ns latest earliest]
if {[llength $gates] > 0} {
  append report "\n" [summary core_clk gate $gates 2]
}
# Sinks of core_clk by group, with the earliest and the latest of each. A
# sink's clock path is traced back through the netlist to the core_clk pad:
# its depth is the number of cells on that path, and its distance the
# Manhattan distance from the pad's output pin to the sink's clock pin.
set pad_inst [$block findInst u_pad_core_clk]
if {$pad_inst eq "NULL"} {
  fail "no pad u_pad_core_clk"
}
set pad_box [[$pad_inst findITerm p2c] getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set dbu [$block getDbUnitsPerMicron]

# west edge of the position SRAMs
set pos_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *_pos.* [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set pos_west [expr {$pos_west eq "" ? $x : min($pos_west, $x)}]
  }
}
if {$pos_west eq ""} {
  fail "no position SRAM found"
}

# cells from the pad to a net, "" when the net does not come from the pad
proc clock_path {net depth} {
  global path_cache
  set name [$net getName]
  if {[info exists path_cache($name)]} {
    return $path_cache($name)
  }
  set result ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $depth < 64} {
    set inst [$driver getInst]
    if {[$inst getName] eq "u_pad_core_clk"} {
      set result [list PAD]
    } elseif {![string match u_pad_* [$inst getName]]} {
      # Only the clock inputs of the cells that a clock passes are followed.
      switch -glob -- [[$inst getMaster] getName] {
        sg13g2_buf* - sg13g2_inv* { set inputs {A} }
        sg13g2_mux2* { set inputs {A0 A1} }
        sg13g2_*lgcp* { set inputs {CLK} }
        default { set inputs {} }
      }
      foreach iterm [lmap input $inputs {$inst findITerm $input}] {
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set path [clock_path [$iterm getNet] [expr {$depth + 1}]]
          if {$path ne ""} {
            set result [concat $path [list $inst]]
            break
          }
        }
      }
    }
  }
  set path_cache($name) $result
  return $result
}

proc sink_group {inst path} {
  global pos_west
  if {[[$inst getMaster] isBlock]} {
    return "SRAM clock pins"
  }
  if {[string match sg13g2_dll* [[$inst getMaster] getName]]} {
    return "lockup latches"
  }
  foreach cell $path {
    if {$cell ne "PAD" && [regexp {u_clock_mux_([a-z_]+)\.} [$cell getName] -> link]} {
      return "behind clock mux $link"
    }
  }
  foreach cell $path {
    if {$cell ne "PAD" && [string match sg13g2_*lgcp* [[$cell getMaster] getName]]} {
      return "behind clock gates"
    }
  }
  if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    return "lane $lane"
  }
  if {[[$inst getBBox] xMax] < $pos_west} {
    return "west of position SRAMs"
  }
  return "rest of core"
}

if {[catch {
  array unset group_rows
  foreach item $core_tree {
    lassign $item latency pin_name tree
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      error "no clock net at $pin_name"
    }
    set path [clock_path [$iterm getNet] 0]
    if {$path eq ""} {
      error "the clock path of $pin_name does not lead back to u_pad_core_clk"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($x - $pad_x) + abs($y - $pad_y)) / double($dbu)}]
    lappend group_rows([sink_group [$iterm getInst] $path]) [list $tree $pin_name [expr {[llength $path] - 1}] $distance]
  }
} message]} {
  fail "cannot group the sinks: $message"
}
set group_report [format "%-24s %6s %9s %9s %8s  %s" group sinks min_ns max_ns spread  "earliest and latest sink: tree delay ns, depth in cells, distance from the pad um"]
foreach name [lsort [array names group_rows]] {
  set items [lsort -real -index 0 $group_rows($name)]
  set first [lindex $items 0]
  set last [lindex $items end]
  append group_report "\n" [format "%-24s %6d %9.3f %9.3f %8.3f" $name [llength $items] [lindex $first 0] [lindex $last 0] \
    [expr {[lindex $last 0] - [lindex $first 0]}]]
  foreach {label item} [list earliest $first latest $last] {
    append group_report "\n" [format "    %-8s %7.3f %3d %7.0f  %s" $label {*}[lrange $item 0 0] [lindex $item 2] [lindex $item 3] [lindex $item 1]]
  }
}
append report "\n\nTree delay of core_clk's sinks by group, from the pad's output\n\n$group_report"

file mkdir $out_dir
set file [open $out_dir/clock_report_${mode}_$corner.rpt w]
puts $file "Clock sinks in the $mode mode at the $corner corner, $parasitics, [expr {$tree_built ? "" : "no clock tree, "}]layout $::env(DEF_FILE)\n"
puts $file $report
close $file
puts $report

# Registers alone, and each SRAM's clock pin against the registers that take
# its read data: the lead is their mean tree delay less the SRAM's.
set register_tree {}
set tree_of [dict create]
set sram_pins {}
foreach item $core_tree {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $item 1]]]]]
  dict set tree_of [lindex $item 1] [lindex $item 2]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    lappend sram_pins [list $inst [lindex $item 2]]
  } else {
    lappend register_tree $item
  }
}
set register_skew [expr {[lindex $register_tree end 2] - [lindex $register_tree 0 2]}]
set lead_report [format "%-44s %9s %9s %9s %9s %6s" SRAM sram_ns mean_ns min_ns max_ns lead_ns]
set leads {}
foreach entry $sram_pins {
  lassign $entry inst sram_delay
  set delays {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst || ![$load isInputSignal]} {
        continue
      }
      foreach clock_iterm [$load_inst getITerms] {
        set name "[$load_inst getName]/[[$clock_iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [dict exists $tree_of [get_full_name $pin]]} {
          lappend delays [dict get $tree_of [get_full_name $pin]]
        }
      }
    }
  }
  if {![llength $delays]} {
    fail "no read register of [$inst getName] among the core clock's sinks"
  }
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  lappend leads [expr {$mean - $sram_delay}]
  append lead_report "\n" [format "%-44s %9.3f %9.3f %9.3f %9.3f %6.3f" [$inst getName] $sram_delay $mean \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [expr {$mean - $sram_delay}]]
}
set lead_summary [format "SRAM lead over their read registers %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
set file [open $out_dir/clock_report_${mode}_$corner.rpt a]
puts $file "\nSRAM clock pins against the registers that take their read data, tree delays\n\n$lead_report"
close $file
puts "\n$lead_report"

# verdict on the core clock
set skew [expr {[lindex $core_tree end 2] - [lindex $core_tree 0 2]}]
set insertion [lindex $core end 0]
set verdict [format "core_clk in the %s mode at the %s corner: skew %.3f ns (limit %.1f), registers alone %.3f ns%s, %s, insertion %.3f ns (limit %.1f), %d sinks (%d falling-edge) with %d SRAMs, %s%s" \
  $mode $corner $skew $skew_limit $register_skew \
  [expr {$register_skew_limit eq "" ? "" : [format " (limit %.1f)" $register_skew_limit]}] $lead_summary \
  $insertion $insertion_limit [llength $core] [llength $core_edge(fall)] $macro_sinks $parasitics \
  [expr {$tree_built ? "" : ", no clock tree"}]]
if {$skew > $skew_limit || $insertion > $insertion_limit || !$tree_built
    || ($register_skew_limit ne "" && $register_skew > $register_skew_limit)} {
  puts "FAIL: clock report, $verdict"
  exit 1
}
puts "PASS: clock report, $verdict"
