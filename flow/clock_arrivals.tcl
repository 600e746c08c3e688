# Clock arrivals at every sink and the worst slack per clock, at one corner

# One corner is loaded at a time, so that no figure mixes two corners. The
# constraints are the committed ones, read as the sign-off reads them.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "clock_arrivals.tcl wants one corner, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [file rootname $::env(REPORT_ODB)]

# The final stage is timed with the flow's extracted parasitics, earlier
# ones with wires estimated from the placement.
set routed [expr {$stage eq "6_final"}]
if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set report_name $::env(REPORTS_DIR)/clocks_${stage}_$corner.rpt
set report [open $report_name w]
puts $report "Clock tree of $stage at the $corner corner ([expr {$routed ? {extracted} : {estimated}}] wires)\n"
if {$routed} {
  puts $report "The flow's extraction counts the bond pad metal on each pad net (about 1.5 pF), which the"
  puts $report "sign-off's extraction leaves out, so latencies from the pads come out later here.\n"
}

# Latency of a sink: the arrival of its active edge, less the time of the
# source edge that launched it. A sink behind an odd number of inverters is
# clocked by the source's falling edge.
proc sink_latency {pin period} {
  set arrival_late [get_property $pin arrival_max_rise]
  set arrival_early [get_property $pin arrival_min_rise]
  if {$arrival_late eq "" || $arrival_early eq ""} {
    return {}
  }
  set edge rise
  if {$arrival_early >= $period / 2.0} {
    set edge fall
    set arrival_late [expr {$arrival_late - $period / 2.0}]
    set arrival_early [expr {$arrival_early - $period / 2.0}]
  }
  return [list $arrival_late $arrival_early $edge]
}

proc spread {values} {
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high [expr {$high - $low}] $mean]
}

# sinks of each clock, SRAM clock pins included
puts $report [format "%-10s %6s %6s %8s %8s %8s %8s %8s  %s" clock sinks macros late_min late_max skew early_sk mean "latest sink"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set period [get_property [get_clocks $clock] period]
  set late {}
  set early {}
  set macros 0
  set latest ""
  set latest_value -1
  set earliest ""
  set earliest_value 1e9
  set macro_rows {}
  set histogram [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne $clock} {
      continue
    }
    set latency [sink_latency $pin $period]
    if {![llength $latency]} {
      continue
    }
    lassign $latency late_value early_value edge
    lappend late $late_value
    lappend early $early_value
    dict incr histogram [expr {int(floor($late_value * 5.0))}]
    set name [get_full_name $pin]
    if {$late_value > $latest_value} {
      set latest_value $late_value
      set latest $name
    }
    if {$late_value < $earliest_value} {
      set earliest_value $late_value
      set earliest $name
    }
    set inst [get_property $pin instance]
    if {[string match RM_* [get_property [get_property $inst liberty_cell] name]]} {
      incr macros
      lappend macro_rows [format "  %-50s late %.3f early %.3f" $name $late_value $early_value]
    }
  }
  if {![llength $late]} {
    puts $report [format "%-10s no sinks" $clock]
    continue
  }
  lassign [spread $late] low high skew mean
  lassign [spread $early] early_low early_high early_skew early_mean
  puts $report [format "%-10s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $late] $macros \
    $low $high $skew $early_skew $mean $latest]
  puts $report [format "%-10s %6s %6s %8s %8s %8s %8s %8s  earliest %s" "" "" "" "" "" "" "" "" $earliest]
  foreach row $macro_rows {
    puts $report $row
  }
  set bins {}
  foreach bin [lsort -integer [dict keys $histogram]] {
    lappend bins [format "%.1f:%d" [expr {$bin / 5.0}] [dict get $histogram $bin]]
  }
  puts $report "  late latency by 0.2 ns: [join $bins {, }]"
}

# Link capture branches: the rising capture flops hang on the link clock,
# the falling ones on its inverted branch. Each branch is measured from the
# clock mux output to the flops, rising and falling source edge apart.
puts $report "\nLink capture branches (ns)"
puts $report [format "%-10s %-5s %5s %8s %8s %8s %8s %8s" link edge flops mux_out flop_min flop_max branch spread]
foreach {link receiver mux} {
  adc_dco_a u_core.u_adc_rx_a u_core.u_clock_mux_adc_a.u_cell
  adc_dco_b u_core.u_adc_rx_b u_core.u_clock_mux_adc_b.u_cell
  pos_clk u_core.u_pos_rx u_core.u_clock_mux_pos.u_cell
} {
  set period [get_property [get_clocks $link] period]
  set mux_pin [get_pins $mux/X]
  set branches {}
  foreach edge {rise fall} {
    set values {}
    foreach pin [get_pins $receiver.capture_${edge}_q*/CLK] {
      lappend values [lindex [sink_latency $pin $period] 0]
    }
    set source [get_property $mux_pin arrival_max_$edge]
    if {$edge eq "fall"} {
      set source [expr {$source - $period / 2.0}]
    }
    lassign [spread $values] low high width mean
    lappend branches [expr {$mean - $source}]
    puts $report [format "%-10s %-5s %5d %8.3f %8.3f %8.3f %8.3f %8.3f" $link $edge [llength $values] $source $low $high \
      [expr {$mean - $source}] $width]
  }
  puts $report [format "%-10s branch difference %.3f ns" $link [expr {[lindex $branches 1] - [lindex $branches 0]}]]
}

# worst slack per clock
puts $report "\nWorst slack per clock (ns)"
puts $report [format "%-10s %9s %9s %7s %9s %7s" clock setup tns failing hold failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set row [list $clock]
  foreach check {max min} {
    set ends [find_timing_paths -path_group $clock -path_delay $check -sort_by_slack \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_group $clock -path_delay $check -group_path_count 1]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}]
    set tns 0.0
    foreach path_end $ends {
      set tns [expr {$tns + [get_property $path_end slack]}]
    }
    lappend row $slack $tns [llength $ends]
  }
  lassign $row name setup setup_tns setup_failing hold hold_tns hold_failing
  puts $report [format "%-10s %9.3f %9.3f %7d %9.3f %7d" $name $setup $setup_tns $setup_failing $hold $hold_failing]
}
puts $report [format "\nworst setup %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $report

set file [open $report_name]
puts [read $file]
close $file
