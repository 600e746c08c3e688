# Routing of the ECO's nets on the routed database, antennas, and the fill cells put back

source [file join [file dirname [info script]] eco_load.tcl]
set_propagated_clock [all_clocks]

# Each net whose pins differ from the start loses its wires and is routed
# again. The new nets have none yet.
set start_pins [dict create]
set list [open $::env(ECO_START_NETS)]
while {[gets $list line] >= 0} {
  set cut [string first " " $line]
  if {$cut < 0} {
    dict set start_pins $line ""
  } else {
    dict set start_pins [string range $line 0 [expr {$cut - 1}]] [string range $line [expr {$cut + 1}] end]
  }
}
close $list

global_route -start_incremental
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [join [lsort $pins] { }]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set changed_sorted [lsort $changed]
puts "ECO: [llength $changed] nets changed pins and are routed again"
global_route -end_incremental

# Every net whose pins did not change is held while the changed ones are
# routed. The router still moves some held wires to make way, clock nets
# among them, with or without the hold and with the clock nets routed
# first (runs/eco_01_scan_done.rst).
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    if {[lsearch -exact -sorted $changed_sorted [$net getName]] < 0 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}
puts "ECO: [llength $held] untouched nets held in place"

# Antennas are checked and repaired as a step of their own, without the
# margin that would send untouched nets near the limit to the repair.
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -skip_antennas -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt

# Antennas: a repair is routed again, and the count is taken once more.
set violations [check_antennas -verbose -report_file $::env(ECO_REPORTS)/eco_antenna_routed.rpt]
puts "ECO: $violations antenna violations after routing"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -skip_antennas -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
  set violations [check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna.rpt]
  puts "ECO: $violations antenna violations after the repair"
}

foreach net $held {
  $net setDoNotTouch 0
}

# Fill cells go back where they stood unless a new cell covers their place,
# and the gaps left get new ones.
set taken [dict create]
set site_width 480
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set taken "$x [$box yMin]" 1
  }
}
set kept 0
set dropped {}
set list [open $::env(ECO_FILLERS)]
while {[gets $list line] >= 0} {
  lassign [split $line " "] name master x y orient
  set cell [[ord::get_db] findMaster $master]
  set free 1
  for {set step $x} {$step < $x + [$cell getWidth]} {incr step $site_width} {
    if {[dict exists $taken "$step $y"]} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  } else {
    lappend dropped $name
  }
}
close $list
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
puts "ECO: [llength $dropped] fill cells gave way to new cells, $kept stand where they stood"
set list [open $::env(ECO_DROPPED_FILLERS) w]
puts $list [join $dropped "\n"]
close $list

check_placement
eco_write $::env(ECO_OUTPUT)
