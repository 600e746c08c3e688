# Matched data delay into the link capture flops
#
# Hold repair buffers only the data pins that need it, so one pin of a link
# can reach its capture flop half a nanosecond ahead of the others. Each pin
# is brought to within a tenth of a nanosecond of the link's latest pin, for
# each capture edge, by delay cells in front of the flop.

set capture_links {
  adc_dco_a {adc_a_frame adc_a_data[*]}
  adc_dco_b {adc_b_frame adc_b_data[*]}
  pos_clk   {pos_frame pos_data[*]}
}
set capture_tolerance 0.1
if {![info exists ::capture_parasitics]} {
  set ::capture_parasitics -placement
}

# delay cells and their rough delay at the slow corner, longest first
set capture_cells {
  sg13g2_dlygate4sd3_1 0.75
  sg13g2_dlygate4sd2_1 0.40
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_1         0.10
}

# capture flop data pins of one port, with their late delay from the port
proc capture_delays {port clock} {
  set delays {}
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set end_clock [get_name [get_property $end endpoint_clock]]
    if {$end_clock ne $clock} {
      error "[get_full_name $port] reaches [get_full_name [get_property $end endpoint]] on $end_clock"
    }
    set edge [expr {[sta::ClockEdge_transition [$end target_clk_edge]] eq "^" ? "rise" : "fall"}]
    set points [get_property $end points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    lappend delays [list $edge [$end pin] $delay]
  }
  return $delays
}

set inserted 0
foreach {clock patterns} $capture_links {
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics $::capture_parasitics
    set groups [dict create]
    foreach port [get_ports $patterns] {
      foreach item [capture_delays $port $clock] {
        dict lappend groups [lindex $item 0] [lrange $item 1 2]
      }
    }
    set changed 0
    dict for {edge items} $groups {
      set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
      foreach item $items {
        lassign $item pin delay
        set missing [expr {$latest - $delay}]
        if {$missing <= $capture_tolerance} {
          continue
        }
        set cell ""
        foreach {master nominal} $capture_cells {
          if {$nominal <= $missing + 0.05} {
            set cell $master
            break
          }
        }
        if {$cell eq ""} {
          continue
        }
        set name capture_match_$inserted
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
        incr inserted
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
}

# what is left after matching
estimate_parasitics $::capture_parasitics
foreach {clock patterns} $capture_links {
  set groups [dict create]
  foreach port [get_ports $patterns] {
    foreach item [capture_delays $port $clock] {
      dict lappend groups [lindex $item 0] [lindex $item 2]
    }
  }
  dict for {edge delays} $groups {
    set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
    puts [format "Capture data of %s, %s edge: %d pins, spread %.3f ns" $clock $edge [llength $delays] $spread]
  }
}
puts "Capture data: $inserted delay cells"
