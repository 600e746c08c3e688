# Worst placed paths per clock at the slow corner, by unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set corner slow
set report [open $::env(REPORTS_DIR)/placed_timing.rpt w]

# The unit of a cell is its place in the RTL hierarchy below the core, such
# as u_fit.u_lane_1. Cells that synthesis or repair named have none.
proc unit_of {pin} {
  set name [get_full_name [get_property $pin instance]]
  set parts [split $name .]
  if {[lindex $parts 0] eq "u_core"} {
    set parts [lrange $parts 1 end]
  }
  set unit {}
  foreach part [lrange $parts 0 end-1] {
    if {![string match u_* $part] && ![string match g_* $part]} {
      break
    }
    lappend unit $part
    if {[llength $unit] == 2} {
      break
    }
  }
  return [expr {[llength $unit] ? [join $unit .] : "-"}]
}

puts $report "Placed timing at the $corner corner (estimated wires, ideal clocks)\n"

# whole-chip figures, hold at both corners
set cells 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $report [format "setup wns %.3f ns, tns %.3f ns (%s)" [worst_slack -max -corner $corner] \
  [total_negative_slack -max -corner $corner] $corner]
foreach hold_corner {slow fast} {
  puts $report [format "hold wns %.3f ns (%s)" [worst_slack -min -corner $hold_corner] $hold_corner]
}
puts $report [format "standard cells %d, %.0f um2\n" $cells $area]
puts $report [format "%-12s %9s %11s %9s" clock wns_ns tns_ns failing]
set summary {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set ends [find_timing_paths -path_group $clock -corner $corner -sort_by_slack \
    -group_path_count 2000 -endpoint_path_count 1]
  set failing 0
  set tns 0.0
  set worst ""
  set pairs [dict create]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    set units {}
    foreach point [get_property $path_end points] {
      set unit [unit_of [get_property $point pin]]
      if {$unit ne "-" && [lindex $units end] ne $unit} {
        lappend units $unit
      }
    }
    set key [join $units " > "]
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list $slack 0 [llength [get_property $path_end points]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    if {$slack < 0} {
      dict set pairs $key [lreplace [dict get $pairs $key] 1 1 [expr {[lindex [dict get $pairs $key] 1] + 1}]]
    }
  }
  if {$worst eq ""} {
    continue
  }
  puts $report [format "%-12s %9.3f %11.3f %9d" $clock $worst $tns $failing]
  lappend summary $clock $pairs
}

# the worst path through each chain of units, worst first
foreach {clock pairs} $summary {
  puts $report "\n$clock: worst path per chain of units (slack, failing endpoints, points, start, end)"
  set rows {}
  dict for {key value} $pairs {
    lappend rows [concat [list $key] $value]
  }
  foreach row [lrange [lsort -real -index 1 $rows] 0 14] {
    lassign $row key slack count points start end
    puts $report [format "  %8.3f %5d %4d  %s" $slack $count $points [expr {$key eq "" ? "(unnamed cells only)" : $key}]]
    puts $report "           $start -> $end"
  }
}

# the worst path of each clock in full
foreach {clock pairs} $summary {
  puts $report "\n"
  close $report
  report_checks -path_group $clock -corner $corner -fields {fanout cap slew} -digits 3 \
    >> $::env(REPORTS_DIR)/placed_timing.rpt
  set report [open $::env(REPORTS_DIR)/placed_timing.rpt a]
}
close $report

set file [open $::env(REPORTS_DIR)/placed_timing.rpt]
puts [read $file]
close $file
