# Hand-off views read back in the tools that consume them

set reader $::env(READER)
set view_dir $::env(VIEW_DIR)
set def_file $::env(DEF_FILE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/corners.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail {message} {
  global reader
  puts "FAIL: readback $reader: $message"
  exit 1
}

proc require_input {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty $path"
  }
}

# die and pins of the layout that the views were written from
require_input $def_file
set file [open $def_file r]
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
  if {[regexp {^PINS (\d+) ;} $line -> def_pins]} {
    break
  }
}
close $file
if {![info exists def_units] || ![info exists x0] || ![info exists def_pins]} {
  fail "$def_file has no units, die area or pin count"
}
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]

# Worst slack of the paths that match the options, or "none"
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

# slack at the pins, by group
proc report_boundary {} {
  set groups {
    "ADC link A" {adc_a_frame adc_a_data[*]}
    "ADC link B" {adc_b_frame adc_b_data[*]}
    "position link" {pos_frame pos_data[*]}
    "spi_mosi" spi_mosi
    "scan_in" {scan_in[*]}
  }
  foreach {name patterns} $groups {
    set ports [get_ports $patterns]
    puts [format "from %-14s setup %8s  hold %8s" $name \
      [worst -from $ports -path_delay max] [worst -from $ports -path_delay min]]
  }
  foreach {name patterns} {"spi_miso" spi_miso "irq" irq "scan_out" {scan_out[*]}} {
    set ports [get_ports $patterns]
    puts [format "to   %-14s setup %8s  hold %8s" $name \
      [worst -to $ports -path_delay max] [worst -to $ports -path_delay min]]
  }
}

proc corner_libs {corner} {
  if {[catch {corners::liberty $corner} libs]} {
    fail $libs
  }
  return $libs
}

# A mode's constraints as the timing models were written from them, without
# the board's driving cell
proc read_mode_sdc {mode work_dir} {
  global view_dir
  set sdc_file $view_dir/yasp_chip_$mode.sdc
  require_input $sdc_file
  set file [open $sdc_file r]
  set lines [split [read $file] "\n"]
  close $file
  set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  file mkdir $work_dir
  set copy $work_dir/[file rootname [file tail $sdc_file]]_read.sdc
  set file [open $copy w]
  puts $file [join $lines "\n"]
  close $file
  set ::clock_tree_built 1
  read_sdc $copy
}

set kit_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]

switch -- $reader {
  lef {
    # the abstract beside the kit's LEFs, in OpenROAD
    set lef_file $view_dir/yasp_chip.lef
    require_input $lef_file
    foreach lef $kit_lefs {
      read_lef $lef
    }
    read_lef $lef_file
    set master [[ord::get_db] findMaster yasp_chip]
    if {$master eq "NULL"} {
      fail "$lef_file defines no macro yasp_chip"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    set signal 0
    set supply 0
    set shapes 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply
      } else {
        incr signal
      }
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
    }
    set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    puts [format "macro yasp_chip, class %s, %.3f x %.3f um, %d signal pins, %d supply pins, %d pin shapes" \
      [$master getType] $width $height $signal $supply $shapes]
    puts "obstructions on [llength $layers] layers: [join $layers {, }]"
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      fail [format "macro is %.3f x %.3f um, the die %.3f x %.3f um" $width $height $die_width $die_height]
    }
    if {$signal + $supply != $def_pins} {
      fail "[expr {$signal + $supply}] pins against $def_pins chip pins in the DEF"
    }
    puts [format "PASS: readback lef: %.0f x %.0f um as the die, %d pins as the DEF" $width $height $def_pins]
  }

  pads {
    # the pad table against the bond pads of the abstract, in OpenROAD
    set pad_file $view_dir/yasp_chip_pads.rst
    set lef_file $view_dir/yasp_chip.lef
    require_input $pad_file
    require_input $lef_file
    read_lef [lindex $kit_lefs 0]
    read_lef $lef_file
    set master [[ord::get_db] findMaster yasp_chip]
    if {$master eq "NULL"} {
      fail "$lef_file defines no macro yasp_chip"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

    # every bond pad by its edge and its centre along the edge
    set bond_pads [dict create]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
          set distances [list $x West [expr {$die_width - $x}] East $y South [expr {$die_height - $y}] North]
          set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
          set along [expr {$edge in {West East} ? $y : $x}]
          dict lappend bond_pads [$mterm getName] [list $edge $along]
        }
      }
    }

    set supplies {"core supply" VDD "core ground" VSS "pad supply" IOVDD "pad ground" IOVSS}
    set file [open $pad_file r]
    set rows 0
    set misplaced {}
    set seen [dict create]
    while {[gets $file line] >= 0} {
      if {![regexp {^(West|North|South|East)\s+\d+\s+(\d+)\s+(.+?)\s+``(u_pad_\S+)``$} $line -> edge centre label instance]} {
        continue
      }
      incr rows
      if {![regexp {^``(.+)``$} $label -> pin]} {
        if {![dict exists $supplies $label]} {
          fail "unknown pad '$label' in $pad_file"
        }
        set pin [dict get $supplies $label]
      }
      if {![dict exists $bond_pads $pin]} {
        fail "$pin of $pad_file is no pin of $lef_file"
      }
      set found 0
      foreach place [dict get $bond_pads $pin] {
        lassign $place pad_edge along
        if {$pad_edge eq $edge && abs($along - $centre) <= 1.0} {
          set found 1
        }
      }
      if {!$found} {
        lappend misplaced "$pin ($instance, $edge $centre)"
      }
      dict incr seen $pin
    }
    close $file
    set shapes 0
    dict for {pin places} $bond_pads {
      incr shapes [llength $places]
      if {![dict exists $seen $pin] || [dict get $seen $pin] != [llength $places]} {
        lappend misplaced "$pin listed [expr {[dict exists $seen $pin] ? [dict get $seen $pin] : 0}] times\
          for [llength $places] bond pads"
      }
    }
    puts "pad table rows $rows, bond pads in the abstract $shapes"
    if {[llength $misplaced] > 0} {
      puts "rows without a bond pad of the same edge and centre:"
      foreach row $misplaced {
        puts "  $row"
      }
      fail "[llength $misplaced] of $rows rows do not match the abstract's bond pads"
    }
    puts "PASS: readback pads: $rows rows, each on the edge and centre of its bond pad"
  }

  netlist {
    # each netlist linked against the kit's LEFs, in OpenROAD. No Liberty is
    # read, because a link with Liberty drops the cells' supply pins.
    set netlist $view_dir/$::env(NETLIST)
    require_input $netlist
    foreach lef $kit_lefs {
      read_lef $lef
    }
    read_verilog $netlist
    link_design yasp_chip
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict incr masters [[$inst getMaster] getType]
    }
    set ports [llength [$block getBTerms]]
    puts "instances [llength [$block getInsts]], nets [llength [$block getNets]], ports $ports"
    dict for {type count} $masters {
      puts "  $type $count"
    }
    if {[llength [$block getInsts]] == 0} {
      fail "$netlist links to an empty design"
    }

    # supply connections, in the netlist that carries them
    if {$::env(SUPPLIES)} {
      set unsupplied [dict create]
      foreach inst [$block getInsts] {
        dict set unsupplied [$inst getName] [$inst getMaster]
      }
      foreach supply {VDD VSS IOVDD IOVSS} {
        set net [$block findNet $supply]
        if {$net eq "NULL" || [$block findBTerm $supply] eq "NULL"} {
          fail "$netlist has no supply port $supply"
        }
        set count [llength [$net getITerms]]
        foreach iterm [$net getITerms] {
          dict unset unsupplied [[$iterm getInst] getName]
        }
        puts "supply $supply: $count instance pins"
        if {$count == 0} {
          fail "supply $supply reaches no instance"
        }
      }
      if {[dict size $unsupplied] > 0} {
        set masters [lsort -unique [lmap master [dict values $unsupplied] {$master getName}]]
        fail "[dict size $unsupplied] instances without a supply pin ([join $masters {, }])"
      }
      puts "every instance has a supply pin"
    }
    puts "PASS: readback netlist [file tail $netlist]: [llength [$block getInsts]] instances, $ports ports"
  }

  timing {
    # the netlist with the kit's Liberty, the SPEF of one corner and a
    # mode's SDC as delivered, in OpenSTA, read in the sign-off's order
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set libs [corner_libs $corner]
    set netlist $view_dir/yasp_chip.v
    set spef $view_dir/yasp_chip_$corner.spef
    set sdc_file $view_dir/yasp_chip_$mode.sdc
    foreach path [list {*}$libs $netlist $spef $sdc_file] {
      require_input $path
    }
    foreach lib $libs {
      read_liberty $lib
    }
    read_verilog $netlist
    link_design yasp_chip
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    puts [string trimright $annotation]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      fail "no annotation report"
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set setup [worst -path_delay max]
    set hold [worst -path_delay min]
    puts "worst slack, $mode $corner: setup $setup, hold $hold"
    if {$mode eq "func"} {
      report_boundary
    }
    if {$unannotated + $partial > 0} {
      fail "$unannotated nets unannotated and $partial partially annotated from $spef"
    }

    # The same slack as the sign-off's report of this layout, within the
    # tolerance. A report of another layout is refused.
    set report_file $::env(SIGNOFF_REPORT)
    set tolerance $::env(SLACK_TOLERANCE)
    require_input $report_file
    set file [open $report_file r]
    set report [read $file]
    close $file
    if {[string first "\"$::env(LAYOUT_DIGEST)\"" $report] < 0} {
      fail "$report_file is not the sign-off of this layout (DEF sha256 $::env(LAYOUT_DIGEST))"
    }
    set corner_name [file rootname [file tail [lindex $libs 0]]]
    regsub {^sg13g2_stdcell_} $corner_name {} corner_name
    set misses {}
    foreach {check ours} [list setup $setup hold $hold] {
      set key ${check}_slack_${mode}_${corner_name}_ns
      if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report -> theirs]} {
        fail "$report_file has no figure $key"
      }
      set delta [expr {$ours - $theirs}]
      puts [format "%s %s %s: readback %.3f, sign-off %.3f, difference %+.3f ns" $mode $corner $check $ours $theirs $delta]
      if {abs($delta) > $tolerance} {
        lappend misses $check
      }
    }
    if {[llength $misses]} {
      fail "$mode $corner: [join $misses { and }] differ from the sign-off by more than $tolerance ns"
    }
    puts "PASS: readback timing $mode $corner: every driver annotated from [file tail $spef],\
      setup $setup ns, hold $hold ns, within $tolerance ns of the sign-off"
  }

  model {
    # a timing model as a block in a board-level netlist, in OpenSTA
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set lib_file $view_dir/yasp_chip_${mode}_$corner.lib
    set netlist $view_dir/yasp_chip.v
    require_input $lib_file
    require_input $netlist

    # The board netlist has the chip's own ports, taken from the netlist.
    set file [open $netlist r]
    set head [read $file 20000]
    close $file
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $head]
    if {[llength $declarations] == 0} {
      fail "no port declarations in $netlist"
    }
    set names {}
    set lines {}
    foreach {line direction range name} $declarations {
      lappend names $name
      lappend lines "  $direction $range$name;"
    }
    set board $view_dir/readback/yasp_board_$corner.v
    file mkdir [file dirname $board]
    set file [open $board w]
    puts $file "module yasp_board ([join $names {, }]);"
    puts $file [join $lines "\n"]
    puts $file "  yasp_chip u_chip ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file

    read_liberty $lib_file
    set cell [get_lib_cells */yasp_chip]
    if {[llength $cell] != 1} {
      fail "$lib_file has no cell yasp_chip"
    }
    set library [get_name [get_property $cell library]]
    read_verilog $board
    link_design yasp_board
    read_mode_sdc $mode $view_dir/readback
    set arcs [llength [[lindex $cell 0] timing_arc_sets]]
    puts "library $library, cell yasp_chip, $arcs timing arc sets"
    set setup [worst -path_delay max]
    set hold [worst -path_delay min]
    puts "worst slack, $mode: setup $setup, hold $hold"
    report_boundary
    if {$arcs == 0 || $setup eq "none"} {
      fail "$lib_file times no path at the pins"
    }
    puts "PASS: readback model $mode $corner: $library, $arcs arc sets, setup $setup ns, hold $hold ns"
  }

  default {
    fail "unknown reader '$reader', not lef, pads, netlist, timing or model"
  }
}
