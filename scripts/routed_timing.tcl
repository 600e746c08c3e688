# Worst slack of a routed layout as the sign-off times it, one mode and corner per session

set def_file $::env(DEF_FILE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
# the mode's SDC, or another (a grade's copy) where SDC_FILE names one
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "flow/yasp_$mode.sdc"}]
# endpoints whose full path is reported, one "startpoint endpoint" pair a line, where PATHS_FILE names them
set paths_file [expr {[info exists ::env(PATHS_FILE)] ? $::env(PATHS_FILE) : ""}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail {message} {
  global mode corner
  puts "FAIL: routed timing, $mode mode, $corner corner: $message"
  exit 1
}

if {[catch {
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
  read_def $def_file

  # one extraction for every mode and corner of the same layout
  set nominal $out_dir/nominal.spef
  if {![file exists $nominal] || [file mtime $nominal] < [file mtime $def_file]} {
    corners::extract $nominal
  }
  set spef $out_dir/$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $nominal]} {
    corners::corner_spef $nominal $corner $spef.[pid]
    file rename -force $spef.[pid] $spef
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
} message]} {
  fail $message
}

set report $out_dir/${mode}_$corner.tsv
set file [open $report w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $file [join [list $side [format %.4f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] "\t"]
  }
}
close $file
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
puts "routed timing, $mode $corner: setup $setup ns (TNS $tns), hold $hold ns, endpoints in $report"

# the full path of each named pair, appended class by class
proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports $name]
  }
  return $found
}
if {$paths_file ne ""} {
  set pairs [open $paths_file]
  set lines [split [read $pairs] "\n"]
  close $pairs
  set paths $out_dir/${mode}_${corner}_paths.rpt
  file delete $paths
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      fail "unparsed line in $paths_file: $line"
    }
    lassign $line class from to
    sta::redirect_file_append_begin $paths
    puts "== $class"
    report_checks -path_delay max -from [pin_or_port $from] -to [pin_or_port $to] -format full_clock_expanded -digits 3
    sta::redirect_file_end
  }
}
