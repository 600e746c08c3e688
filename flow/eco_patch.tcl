# Functional patch on the routed database: new cones, new scan flops and the dead gates swept

source [file join [file dirname [info script]] eco_load.tcl]
source $::env(ECO_PLAN)
set db [ord::get_db]
set prefix eco_$::env(ECO_NAME)_
set max_fanout 8

# The database escapes the brackets of names that are not bus bits.
proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach spelling [list [string map {[ \\[ ] \\]} $name] $name] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc eco_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# start cells and fillers
set start_insts {}
set fillers {}
foreach inst [$block getInsts] {
  if {[eco_is_filler $inst]} {
    lappend fillers $inst
  } else {
    lappend start_insts $inst
  }
}
puts "ECO: [llength $start_insts] cells and [llength $fillers] fill cells in the start database"

# The start's cells and the pins of each of its nets, so that later steps
# know what the ECO added and which nets it changed.
set list [open $::env(ECO_START_CELLS) w]
foreach inst $start_insts {
  puts $list [$inst getName]
}
close $list
set list [open $::env(ECO_START_NETS) w]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $list "[$net getName] [join [lsort $pins] { }]"
}
close $list

# new registers, as scan flops with the names of the patched netlist, and
# their outputs on nets of the patched netlist's names, as the other
# registers' outputs are
set new_cells {}
set driver_net [dict create]
foreach item $eco_new_registers {
  lassign $item name master pins output
  if {[eco_inst $name] ne "NULL"} {
    utl::error FLW 70 "New register $name is in the start database already."
  }
  set scan_master [$db findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
  if {$scan_master eq "NULL"} {
    utl::error FLW 71 "Register $name ($master) has no scan twin."
  }
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $output]]
  [$inst findITerm Q] connect $net
  dict set driver_net "new $name/Q" $net
  lappend new_cells [list $inst $pins]
}

# copied gates, each output on a net of its own
foreach item $eco_new_cells {
  lassign $item name master pins
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 72 "Cell $master of $name is not in the libraries."
  }
  set inst [odb::dbInst_create $block $cell_master "${prefix}$name"]
  foreach mterm [$cell_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set net [odb::dbNet_create $block "${prefix}${name}_[$mterm getName]"]
      [$inst findITerm [$mterm getName]] connect $net
      dict set driver_net "new $name/[$mterm getName]" $net
    }
  }
  lappend new_cells [list $inst $pins]
}

set new_cells_names {}
foreach item $new_cells {
  lappend new_cells_names [[lindex $item 0] getName]
}

# A signal that the layout already has is found at its driver's pin.
proc eco_source_net {token} {
  set block [ord::get_db_block]
  lassign $token kind where
  if {$kind eq "port"} {
    set bterm [$block findBTerm $where]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 73 "Port $where of the patch is not in the layout."
    }
    return [$bterm getNet]
  }
  set cut [string last / $where]
  set inst [eco_inst [string range $where 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 74 "Driver [string range $where 0 [expr {$cut - 1}]] of the patch is not in the layout."
  }
  set iterm [$inst findITerm [string range $where [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 75 "Pin $where of the patch is not connected in the layout."
  }
  return [$iterm getNet]
}

# Places from the connections: each new cell starts at the mean of the layout
# cells that it connects to, and the new cells are then drawn together a few
# times, so that a chain of new gates lies between its ends.
set position [dict create]
set neighbours [dict create]
foreach item $new_cells {
  lassign $item inst pins
  set fixed {}
  set moving {}
  foreach {pin token} $pins {
    switch [lindex $token 0] {
      old - port {
        set net [eco_source_net $token]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend fixed [eco_center [$iterm getInst]]
          }
        }
      }
      new {
        set cut [string last / [lindex $token 1]]
        lappend moving "${prefix}[string range [lindex $token 1] 0 [expr {$cut - 1}]]"
      }
      clock {
        foreach sibling [lrange $token 1 end] {
          if {$sibling ne "/"} {
            lappend fixed [eco_center [eco_inst $sibling]]
            break
          }
        }
      }
    }
  }
  dict set neighbours [$inst getName] [list $fixed $moving]
}
foreach item $eco_changed_pins {
  lassign $item name pin token
  set inst [eco_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 76 "Patched register $name is not in the layout."
  }
  if {[lindex $token 0] eq "new"} {
    set cut [string last / [lindex $token 1]]
    set driver "${prefix}[string range [lindex $token 1] 0 [expr {$cut - 1}]]"
    if {[dict exists $neighbours $driver]} {
      lassign [dict get $neighbours $driver] fixed moving
      lappend fixed [eco_center $inst]
      dict set neighbours $driver [list $fixed $moving]
    }
  }
}
# new registers feed the gates that read them
dict for {name links} $neighbours {
  foreach other [lindex $links 1] {
    if {[dict exists $neighbours $other]} {
      lassign [dict get $neighbours $other] fixed moving
      if {$name ni $moving} {
        dict set neighbours $other [list $fixed [concat $moving [list $name]]]
      }
    }
  }
}
set all_x 0
set all_y 0
set all_count 0
dict for {name links} $neighbours {
  foreach point [lindex $links 0] {
    incr all_x [lindex $point 0]
    incr all_y [lindex $point 1]
    incr all_count
  }
}
if {$all_count == 0} {
  utl::error FLW 77 "The patch connects to no cell of the layout."
}
dict for {name links} $neighbours {
  dict set position $name [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name links} $neighbours {
    lassign $links fixed moving
    set points $fixed
    foreach other $moving {
      if {[dict exists $position $other]} {
        lappend points [dict get $position $other]
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

# A signal with a buffer tree is taken from the net of that tree nearest the
# new cell which has room under the fanout limit.
proc eco_tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [eco_loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc eco_nearest_net {nets point max_fanout} {
  set best NULL
  set best_distance 0
  foreach net $nets {
    set loads [eco_loads $net]
    if {[llength $loads] >= $max_fanout && [llength $nets] > 1} {
      continue
    }
    set distance -1
    foreach iterm [$net getITerms] {
      lassign [eco_center [$iterm getInst]] x y
      set here [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < 0 || $here < $distance} {
        set distance $here
      }
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best [lindex $nets 0]
  }
  return $best
}

# connections of the new cells
set clock_choice [dict create]
set clock_leaves [dict create]
foreach item $new_cells {
  lassign $item inst pins
  set point [dict get $position [$inst getName]]
  foreach {pin token} $pins {
    set iterm [$inst findITerm $pin]
    switch [lindex $token 0] {
      new {
        $iterm connect [dict get $driver_net $token]
      }
      old - port {
        $iterm connect [eco_nearest_net [eco_tree_nets [eco_source_net $token]] $point $max_fanout]
      }
      clock {
        # The leaf nets of the other bits of the new flop's word come first,
        # then those of its module, each tier only with room under the limit.
        set leaf NULL
        set all_leaves {}
        foreach sibling [lrange $token 1 end] {
          if {$sibling ne "/"} {
            set net [[[eco_inst $sibling] findITerm CLK] getNet]
            if {$net ni $all_leaves} {
              lappend all_leaves $net
            }
          }
        }
        dict set clock_leaves [$inst getName] $all_leaves
        foreach tier [split [join [lrange $token 1 end] { }] /] {
          set leaves {}
          foreach sibling $tier {
            set net [[[eco_inst $sibling] findITerm CLK] getNet]
            if {$net ni $leaves && [llength [eco_loads $net]] < $max_fanout} {
              lappend leaves $net
            }
          }
          if {[llength $leaves]} {
            set leaf [eco_nearest_net $leaves $point $max_fanout]
            break
          }
        }
        if {$leaf eq "NULL"} {
          utl::error FLW 78 "Every leaf net of the clock of [$inst getName] is at the fanout limit."
        }
        $iterm connect $leaf
        dict set clock_choice [$inst getName] $leaf
        puts "ECO: [$inst getName] clocked from leaf net [$leaf getName], now [llength [eco_loads $leaf]] loads" 
      }
    }
  }
}

# changed pins of the layout's registers
set old_nets {}
set changed_nets {}
foreach item $eco_changed_pins {
  lassign $item name pin token
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {[lindex $token 0] eq "new"} {
    set net [dict get $driver_net $token]
  } else {
    set net [eco_nearest_net [eco_tree_nets [eco_source_net $token]] [eco_center [eco_inst $name]] $max_fanout]
  }
  $iterm connect $net
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  puts "ECO: $name/$pin moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# Scan: each new flop joins the chain behind the nearest scan flop on its own
# clock leaf, taking that flop's scan output and handing its own on. The scan
# enable comes from the same flop.
set chain_inserts {}
foreach item $new_cells {
  lassign $item inst pins
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [dict get $clock_choice [$inst getName]]
  set point [dict get $position [$inst getName]]
  set best NULL
  set best_distance 0
  # Flops on the new flop's own leaf come first, then those on the other
  # leaves of the registers that it joins.
  set flops [eco_loads $leaf]
  set others {}
  foreach net [dict get $clock_leaves [$inst getName]] {
    if {$net ne $leaf} {
      set others [concat $others [eco_loads $net]]
    }
  }
  foreach iterm [concat $flops [list /] $others] {
    if {$iterm eq "/"} {
      if {$best ne "NULL"} {
        break
      }
      continue
    }
    set other [$iterm getInst]
    if {$other eq $inst || ![string match sg13g2_sdf* [[$other getMaster] getName]] || \
        [lsearch -exact $new_cells_names [$other getName]] >= 0} {
      continue
    }
    # the next scan input behind this flop, through the chain's buffers
    set next NULL
    foreach net [eco_tree_nets [[$other findITerm Q] getNet]] {
      foreach load [eco_loads $net] {
        if {[[$load getMTerm] getName] eq "SCD"} {
          set next $load
        }
      }
    }
    if {$next eq "NULL"} {
      continue
    }
    lassign [eco_center $other] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_next $next
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 79 "No scan flop on the clock leaf of [$inst getName] to join its chain behind."
  }
  set scan_net [$best_next getNet]
  $best_next disconnect
  [$inst findITerm SCD] connect $scan_net
  $best_next connect [[$inst findITerm Q] getNet]
  # The scan enable comes from the nearest net with room that feeds the scan
  # enable of other scan flops. The clock gates' and muxes' SCE and S pins
  # carry test_mode, not scan_en, so only scan flops count. The tree is held
  # against repair, so its hold is lifted for the new pin.
  set enables {}
  foreach other [$block getInsts] {
    if {![string match sg13g2_sdf* [[$other getMaster] getName]] || $other eq $inst} {
      continue
    }
    set term [$other findITerm SCE]
    if {[$term getNet] ne "NULL" && [$term getNet] ni $enables && [llength [eco_loads [$term getNet]]] < $max_fanout} {
      lappend enables [$term getNet]
    }
  }
  if {![llength $enables]} {
    utl::error FLW 82 "No scan enable net has room for [$inst getName]."
  }
  set enable [eco_nearest_net $enables $point $max_fanout]
  set held [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$inst findITerm SCE] connect $enable
  $enable setDoNotTouch $held
  lappend chain_inserts [list [$best getName] [$inst getName]]
  puts "ECO: [$inst getName] joins the scan chain behind [$best getName], ahead of [[$best_next getInst] getName], enabled by [$enable getName]"
}

# Dead gates: a gate of an old cone whose output drives nothing is removed,
# and its inputs are looked at in turn.
set removed {}
set candidates $old_nets
while {[llength $candidates]} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[llength [eco_loads $net]] || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[$driver isDoNotTouch] || [string match sg13g2_*df* $master] || [regexp {^sg13g2_dl(?!ygate)} $master] || \
        [string match *gcp* $master] || [[$driver getMaster] isBlock] || [[$driver getMaster] isPad]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && \
          [llength [eco_loads [$iterm getNet]]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $candidates} {
        lappend candidates [$iterm getNet]
      }
    }
    lappend removed [list [$driver getName] $master]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] dead gates removed"

# Placement. The fill cells are taken out and listed, to be put back after
# routing wherever they still fit. Every start cell is locked, so that only
# the new cells move.
set filler_file [open $::env(ECO_FILLERS) w]
foreach inst $fillers {
  lassign [$inst getLocation] x y
  puts $filler_file "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  odb::dbInst_destroy $inst
}
close $filler_file

set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells_names [$inst getName]] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach item $new_cells {
  set inst [lindex $item 0]
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set worst 0
foreach item $new_cells {
  set inst [lindex $item 0]
  lassign [dict get $position [$inst getName]] x y
  lassign [eco_center $inst] placed_x placed_y
  set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  if {$moved > $worst} {
    set worst $moved
  }
  if {$moved > 200} {
    utl::error FLW 80 "New cell [$inst getName] found no legal place within 200 um of its target ($moved um)."
  }
}
check_placement
dict for {name was} $status {
  [$block findInst $name] setPlacementStatus $was
}
puts [format "ECO: %d cells placed, the farthest %.1f um from its target" [llength $new_cells] $worst]

# lists for the record and the sign-off's frozen table
set list [open $::env(ECO_CHANGES) w]
foreach item $new_cells {
  set inst [lindex $item 0]
  puts $list "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed {
  puts $list "removed [lindex $item 0] [lindex $item 1]"
}
foreach pair $chain_inserts {
  puts $list "chain [lindex $pair 1] behind [lindex $pair 0]"
}
close $list

# The chain report gains each new flop behind the flop it follows, with that
# flop's clock and edge.
set report [open $::env(ECO_CHAINS_IN)]
set lines [split [string trimright [read $report] "\n"] "\n"]
close $report
foreach pair $chain_inserts {
  lassign $pair before name
  set found 0
  set result {}
  foreach line $lines {
    lappend result $line
    set fields [split $line " "]
    if {[llength $fields] == 4 && [lindex $fields 1] eq $before} {
      lappend result "[lindex $fields 0] $name [lindex $fields 2] [lindex $fields 3]"
      set chain [lindex $fields 0]
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 81 "Flop $before is not in the chain report $::env(ECO_CHAINS_IN)."
  }
  set lines {}
  foreach line $result {
    if {[regexp {^(\d+) (\d+) (\d+) (\d+)$} $line all number flops lockups trees] && $number == $chain && \
        [lsearch -exact $lines "chain flop tree edge"] < 0} {
      set line "$number [expr {$flops + 1}] $lockups $trees"
    }
    lappend lines $line
  }
}
set report [open $::env(ECO_CHAINS_OUT) w]
puts $report [join $lines "\n"]
close $report

eco_write $::env(ECO_OUTPUT)
