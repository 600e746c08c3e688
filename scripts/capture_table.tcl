# Capture slack and window of every link pin, one corner per session

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks"}]
set spread_limit 0.4

proc fail {message} {
  global corner
  puts "FAIL: capture table, $corner corner: $message"
  exit 1
}

if {[catch {
  # views of the corner
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  switch -- $corner {
    slow {
      set libs [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
      set rc_factor 1.11
    }
    fast {
      set libs [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
      set rc_factor 0.89
    }
    default {
      error "unknown corner $corner, not slow or fast"
    }
  }
  foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
                 $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                 $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef] {
    read_lef $lef
  }
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $kit/$lib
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
  read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "flow/yasp_func.sdc"}]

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
    # The extraction rules are nominal. The slow corner takes them 11% up
    # and the fast one 11% down, as the sign-off's max and min RC do. An
    # extraction newer than the layout is reused by the other checks.
    set spef $out_dir/extracted_$corner.spef

    # A net that shares its name with an instance, such as a clock root
    # buffer and its output, reads back from SPEF as that instance's pins
    # and loses its parasitics. Such nets get a suffix in this session.
    foreach net [$block getNets] {
      if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
      }
    }
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(DEF_FILE)]} {
      file mkdir $out_dir
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
      adjust_rc -res_factor $rc_factor -cc_factor $rc_factor -gndc_factor $rc_factor
      write_spef $spef.[pid]
      file rename -force $spef.[pid] $spef
    }
    read_spef $spef
    set parasitics "extracted with RC x $rc_factor"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
} message]} {
  fail "cannot load the design: $message"
}

# links, their clocks and pins
set links {
  adc_a adc_dco_a {adc_a_frame adc_a_data[*]}
  adc_b adc_dco_b {adc_b_frame adc_b_data[*]}
  pos   pos_clk   {pos_frame pos_data[*]}
}

# Worst slack of one data transition, and its delay from the pin
proc measure {port pin side transition} {
  set ends [find_timing_paths -from $port -${transition}_to $pin -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "no $side path from [get_full_name $port] to [get_full_name $pin] ($transition)"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list [get_property $end slack] $delay]
}

set rows {}
set spreads {}
set failures 0
if {[catch {
  foreach {link clock patterns} $links {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "no pins of link $link"
    }
    set delays [dict create]
    foreach port [sta::sort_by_full_name $ports] {
      set name [get_full_name $port]

      # capture flops of the pin, by the clock edge that takes them
      set captures [dict create]
      foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        if {[get_name [get_property $end endpoint_clock]] ne $clock} {
          error "$name reaches [get_full_name [get_property $end endpoint]] on clock [get_name [get_property $end endpoint_clock]]"
        }
        set edge [expr {[sta::ClockEdge_transition [$end target_clk_edge]] eq "^" ? "rise" : "fall"}]
        dict lappend captures $edge [$end pin]
      }
      foreach edge {rise fall} {
        if {![dict exists $captures $edge]} {
          error "$name has no flop that captures on the $edge edge of $clock"
        }
        set setup ""
        set hold ""
        foreach pin [dict get $captures $edge] {
          foreach transition {rise fall} {
            lassign [measure $port $pin max $transition] slack delay
            set setup [expr {$setup eq "" ? $slack : min($setup, $slack)}]
            dict lappend delays "$edge $transition" $delay
            lassign [measure $port $pin min $transition] slack delay
            set hold [expr {$hold eq "" ? $slack : min($hold, $slack)}]
          }
        }
        if {$setup < 0 || $hold < 0} {
          incr failures
        }
        lappend rows [list $link $name $edge $setup $hold [expr {$setup + $hold}]]
      }
    }

    # Arrival spread across the pins, for each capture edge and data
    # transition, from the late arrivals so that the derate is alike on
    # every pin. The two edges have their own clock branches and data
    # delays, so they are not compared with each other.
    dict for {key values} $delays {
      set values [lsort -real $values]
      set spread [expr {[lindex $values end] - [lindex $values 0]}]
      if {$spread > $spread_limit} {
        incr failures
      }
      lappend spreads [list $link {*}$key $spread]
    }
  }
} message]} {
  fail $message
}

# this corner's rows
file mkdir $out_dir
set stamp "$::env(DEF_FILE) [file mtime $::env(DEF_FILE)]"
set file [open $out_dir/capture_$corner.tsv w]
puts $file "# $stamp"
puts $file "# $parasitics"
foreach row $rows {
  puts $file [join [concat slack $row] \t]
}
foreach row $spreads {
  puts $file [join [concat spread $row] \t]
}
close $file

# The table joins the corners that were run on this layout.
set table [dict create]
set spread_rows {}
set sources {}
foreach name {slow fast} {
  set path $out_dir/capture_$name.tsv
  if {![file readable $path]} {
    continue
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "# $stamp"} {
    continue
  }
  lappend sources "[string range [lindex $lines 1] 2 end] at the $name corner"
  foreach line [lrange $lines 2 end] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack"} {
      lassign $fields kind link pin edge setup hold window
      dict set table [list $link $pin $edge] $name [list $setup $hold $window]
    } elseif {[lindex $fields 0] eq "spread"} {
      lassign $fields kind link edge transition spread
      lappend spread_rows [list $link $name $edge $transition $spread]
    } else {
      fail "unreadable line in $path: $line"
    }
  }
}

proc rst_table {file widths header rows} {
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] " "]
  puts $file $rule
  puts $file [string trimright [format $format {*}$header]]
  puts $file $rule
  foreach row $rows {
    puts $file [string trimright [format $format {*}$row]]
  }
  puts $file "$rule\n"
}

set file [open $out_dir/capture_table.rst w]
puts $file "Link capture at the pins\n========================\n"
puts $file "Layout ``$::env(DEF_FILE)``, parasitics [join $sources { and }]."
puts $file "Slack and window in ns, the window being setup plus hold slack, worst of"
puts $file "both data transitions. A dash marks a corner that was not run.\n"
set header {Link Pin Edge}
set widths {6 14 5}
foreach name {slow fast} {
  lappend header "$name setup" "$name hold" "$name window"
  lappend widths 11 11 11
}
set lines {}
foreach key [dict keys $table] {
  set line $key
  foreach name {slow fast} {
    if {[dict exists $table $key $name]} {
      lappend line {*}[lmap value [dict get $table $key $name] {format %.3f $value}]
    } else {
      lappend line - - -
    }
  }
  lappend lines $line
}
rst_table $file $widths $header $lines
puts $file "Arrival spread from the pins to the capture flops, limit $spread_limit ns.\n"
rst_table $file {6 6 5 10 10} {Link Corner Edge Transition Spread} \
  [lmap row $spread_rows {lreplace $row 4 4 [format %.3f [lindex $row 4]]}]
close $file

# verdict of this corner
set worst_setup [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
set worst_hold [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]]
set worst_spread [tcl::mathfunc::max {*}[lmap row $spreads {lindex $row 3}]]
set summary [format "worst setup %.3f ns, hold %.3f ns, spread %.3f ns (limit %.1f), %d pin edges, %s, clocks %s" \
  $worst_setup $worst_hold $worst_spread $spread_limit [llength $rows] $parasitics \
  [expr {$tree_built ? "propagated" : "ideal (no tree)"}]]
puts "written $out_dir/capture_table.rst"
if {$failures > 0} {
  puts "FAIL: capture table, $corner corner: $failures misses, $summary"
  exit 1
}
puts "PASS: capture table, $corner corner: $summary"
