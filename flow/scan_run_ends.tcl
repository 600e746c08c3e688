# Scan runs that end on a synchronizer's first stage, mended behind the tree

# flow/scan_stitch.tcl keeps a synchronizer's first stage from ending a
# chain, but not from ending a run that a lockup latch follows. The latch is
# then a second load of the stage, which the sign-off's crossings check
# fails: on the four-lane derivative the reset synchronizer of the position
# link and a Gray pointer synchronizer of FIFO B ended runs. Such a stage
# changes places with the flop before it in its run, which is on the same
# tree and placed next to it, and the latch then takes that flop's output.
# The latch keeps its clock net, a leaf of the same tree: moved to the other
# flop's leaf, it gave that leaf a ninth load, over the cells' fanout limit
# of 8. The scan report is rewritten to the new order. On a layout
# without such a run nothing changes. This runs once the clock tree is
# built, ahead of the timing repair, and leaves the placement as it was:
# mended right after global placement, the same two swaps moved the global
# route of the derivative from 6 to 59 tracks of overflow.
set block [ord::get_db_block]

# The clock tree of a flop: its clock net traced back through buffers,
# inverters and clock gates to its source, with the edge.
proc run_end_tree {inst} {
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
    if {[string match sg13g2_*lgcp* $master]} {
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

proc run_end_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc run_end_scan_flop {inst} {
  return [expr {$inst ne "" && [string match sg13g2_sdf* [[$inst getMaster] getName]]}]
}

# A synchronizer's first stage: its data comes from a flop of another tree,
# or it is the first stage (meta_q) of a data or reset synchronizer of the
# RTL, whose data may be a constant.
proc run_end_synchronizer {inst} {
  if {[string match *.meta_q* [$inst getName]]} {
    return 1
  }
  set source [run_end_driver [[$inst findITerm D] getNet]]
  return [expr {[run_end_scan_flop $source] && [run_end_tree $source] ne [run_end_tree $inst]}]
}

set swaps {}
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  set stage [run_end_driver [[$latch findITerm D] getNet]]
  if {![run_end_scan_flop $stage] || ![run_end_synchronizer $stage]} {
    continue
  }
  set before [run_end_driver [[$stage findITerm SCD] getNet]]
  if {![run_end_scan_flop $before] || [run_end_tree $before] ne [run_end_tree $stage] || [run_end_synchronizer $before]} {
    utl::error FLW 96 "[$stage getName] ends the run before [$latch getName], and the flop before it cannot take its place."
  }
  # before -> stage -> latch becomes stage -> before -> latch
  set into_before [[$before findITerm SCD] getNet]
  set stage_q [[$stage findITerm Q] getNet]
  set before_q [[$before findITerm Q] getNet]
  [$stage findITerm SCD] disconnect
  [$before findITerm SCD] disconnect
  [$latch findITerm D] disconnect
  [$stage findITerm SCD] connect $into_before
  [$before findITerm SCD] connect $stage_q
  [$latch findITerm D] connect $before_q
  lappend swaps [list [$stage getName] [$before getName]]
  puts "Scan run ends: [$stage getName] and [$before getName] change places ahead of [$latch getName]"
}

if {[llength $swaps] > 0} {
  set report_file $::env(REPORTS_DIR)/scan_chains.rpt
  set file [open $report_file]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  foreach swap $swaps {
    lassign $swap stage before
    set stage_line [lsearch -regexp $lines "^\\d+ [regsub -all {[][\\$.]} $stage {\\&}] "]
    set before_line [lsearch -regexp $lines "^\\d+ [regsub -all {[][\\$.]} $before {\\&}] "]
    # A report that already lists the new order was mended by an earlier run
    # of this stage on the same placement.
    if {$stage_line >= 0 && $before_line == $stage_line + 1} {
      continue
    }
    if {$stage_line < 0 || $before_line != $stage_line - 1} {
      utl::error FLW 97 "The scan report does not list $before right before $stage."
    }
    set stage_text [lindex $lines $stage_line]
    lset lines $stage_line [lindex $lines $before_line]
    lset lines $before_line $stage_text
  }
  set file [open $report_file w]
  puts $file [join $lines "\n"]
  close $file
}
puts "Scan run ends: [llength $swaps] runs mended"
