# Capture slack and window of every link pin, one corner per session

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks"}]
set spread_limit 0.4

proc fail {message} {
  global corner
  puts "FAIL: capture table, $corner corner: $message"
  exit 1
}

# links, their clocks and pins
set links {
  adc_a adc_dco_a {adc_a_frame adc_a_data[*]}
  adc_b adc_dco_b {adc_b_frame adc_b_data[*]}
  pos   pos_clk   {pos_frame pos_data[*]}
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

# A paragraph of text, wrapped for the document
proc paragraph {file text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      puts $file $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  puts $file "$line\n"
}

# The committed document joins the rows of both corners. It is written
# only when both corners were run on the given layout and every line of
# their rows reads back.
if {$corner eq "document"} {
  set document $::env(TABLE_FILE)
  set def_file $::env(DEF_FILE)
  proc refuse {message} {
    global document
    puts "FAIL: capture table document $document: $message"
    exit 1
  }
  if {![file readable $def_file]} {
    refuse "no layout $def_file"
  }
  set stamp "# $def_file [file mtime $def_file]"
  set link_names [lmap {link clock patterns} $links {set link}]
  set number {^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$}
  set table [dict create]
  set spreads [dict create]
  set parasitics [dict create]
  foreach name {slow fast} {
    set path $out_dir/capture_$name.tsv
    if {![file readable $path]} {
      refuse "the $name corner is missing ($path)"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[lindex $lines 0] ne $stamp} {
      refuse "$path was not made from $def_file as it is now"
    }
    if {![string match "# *" [lindex $lines 1]]} {
      refuse "$path names no parasitics"
    }
    dict set parasitics $name [string range [lindex $lines 1] 2 end]
    set count 2
    foreach line [lrange $lines 2 end] {
      incr count
      set fields [split $line \t]
      set kind [lindex $fields 0]
      if {$kind eq "slack" && [llength $fields] == 7} {
        lassign $fields kind link pin edge setup hold window
        set values [list $setup $hold $window]
      } elseif {$kind eq "spread" && [llength $fields] == 5} {
        lassign $fields kind link edge transition spread
        set values [list $spread]
      } else {
        refuse "line $count of $path does not parse: $line"
      }
      if {$link ni $link_names || $edge ni {rise fall}
          || ($kind eq "spread" && $transition ni {rise fall})
          || [llength [lsearch -all -not -regexp $values $number]] > 0} {
        refuse "line $count of $path does not parse: $line"
      }
      if {$kind eq "slack" && abs($window - $setup - $hold) > 1e-6} {
        refuse "line $count of $path does not add up: $line"
      }
      if {$kind eq "slack"} {
        dict set table [list $link $pin $edge] $name $values
      } else {
        dict set spreads $link $name "$edge $transition" $spread
      }
    }
    foreach link $link_names {
      if {![dict exists $spreads $link $name] || [dict size [dict get $spreads $link $name]] != 4} {
        refuse "$path lacks spread rows of link $link"
      }
    }
  }

  # Both corners must give the same pins, each with both capture edges.
  set pins [dict create]
  dict for {key corners} $table {
    lassign $key link pin edge
    dict lappend pins [list $link $pin] $edge
    foreach name {slow fast} {
      if {![dict exists $corners $name]} {
        refuse "$pin $edge has no row at the $name corner"
      }
    }
  }
  dict for {key edges} $pins {
    if {[lsort $edges] ne {fall rise}} {
      refuse "[lindex $key 1] lacks a capture edge"
    }
  }
  foreach link $link_names {
    if {[llength [dict filter $pins key "$link *"]] == 0} {
      refuse "no rows of link $link"
    }
  }

  # acceptance: non-negative setup and hold slack at both corners
  set misses {}
  dict for {key corners} $table {
    dict for {name values} $corners {
      lassign $values setup hold
      if {$setup < 0 || $hold < 0} {
        lappend misses "[lindex $key 1] [lindex $key 2] ($name)"
      }
    }
  }
  set over {}
  set spread_rows {}
  foreach {link clock patterns} $links {
    set row [list $link $clock]
    foreach name {slow fast} {
      set worst [tcl::mathfunc::max {*}[dict values [dict get $spreads $link $name]]]
      lappend row [format %.3f $worst]
      if {$worst > $spread_limit} {
        lappend over "$link ($name)"
      }
    }
    lappend spread_rows $row
  }

  # provenance
  if {[catch {
    set commit [exec git rev-parse HEAD]
    set changes [exec git status --porcelain -- . ":!$document"]
    set layout [lindex [exec sha256sum $def_file] 0]
  } message]} {
    refuse "cannot name the commit or the layout: $message"
  }
  set commit_text "commit ``[string range $commit 0 11]``"
  if {$changes ne ""} {
    append commit_text " with uncommitted changes"
  }

  set rows {}
  dict for {key corners} $table {
    set row $key
    foreach name {slow fast} {
      lappend row {*}[lmap value [dict get $corners $name] {format %.3f $value}]
    }
    lappend rows $row
  }
  set pin_edges [dict size $table]
  file mkdir [file dirname $document]
  set file [open $document.partial w]
  puts $file ".. Generated by scripts/capture_table.tcl through make capture-table,"
  puts $file "   from $commit_text and the routed layout"
  puts $file "   of DEF SHA-256 $layout. Do not edit.\n"
  puts $file "Link capture table\n------------------\n"
  if {[regexp {^extracted as the sign-off, capacitance (x [0-9.]+)$} [dict get $parasitics slow] -> slow_rc]
      && [regexp {^extracted as the sign-off, capacitance (x [0-9.]+)$} [dict get $parasitics fast] -> fast_rc]} {
    set source "Parasitics were extracted from the layout as the sign-off extracts\
      them (``flow/corners.tcl``), with capacitance $slow_rc at the slow corner and\
      $fast_rc at the fast corner."
  } elseif {[regexp {^extracted with (.*)$} [dict get $parasitics slow] -> slow_rc]
      && [regexp {^extracted with (.*)$} [dict get $parasitics fast] -> fast_rc]} {
    set source "Parasitics were extracted from the layout with $slow_rc at the slow\
      corner and $fast_rc at the fast corner."
  } else {
    set source "Parasitics at the slow corner: [dict get $parasitics slow]. At the\
      fast corner: [dict get $parasitics fast]."
  }
  paragraph $file "The table was generated by ``make capture-table`` from $commit_text\
    and the routed layout whose DEF has SHA-256 ``[string range $layout 0 15]...``.\
    $source"
  if {[llength $misses] == 0} {
    paragraph $file "Every lane meets the acceptance rule: all $pin_edges pin edges have\
      non-negative setup and hold slack at the slow and the fast corner."
  } else {
    paragraph $file "The acceptance rule is not met: [llength $misses] pin edges have\
      negative setup or hold slack ([join $misses {, }])."
  }
  paragraph $file "Slack and window are in ns. Each row gives the worst of both data\
    transitions at the flops that capture the pin on that clock edge, and the window\
    is setup plus hold slack."
  rst_table $file {5 14 4 11 11 11 11 11 11} \
    {Link Pin Edge "Slow setup" "Slow hold" "Slow window" "Fast setup" "Fast hold" "Fast window"} $rows
  if {[llength $over] == 0} {
    paragraph $file "The arrival spread across each link's data and frame pins is within\
      the specification's $spread_limit ns at both corners. The table gives the worst\
      over both capture edges and data transitions, in ns."
  } else {
    paragraph $file "The arrival spread across the data and frame pins exceeds the\
      specification's $spread_limit ns on [join $over {, }]. The table gives the worst\
      over both capture edges and data transitions, in ns."
  }
  rst_table $file {5 9 6 6} {Link Clock Slow Fast} $spread_rows
  close $file
  file rename -force $document.partial $document
  set verdict [expr {[llength $misses] + [llength $over] == 0 ? "PASS" : "FAIL"}]
  puts "$verdict: capture table document $document: $pin_edges pin edges, [llength $misses] slack misses, [llength $over] spread misses"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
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
