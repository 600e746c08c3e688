# Endpoint slacks of the routed chip under one RC model per session

set job $::env(JOB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $platform/IHP_rcx_patterns.rules

proc require_input {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty $path"
  }
}

# Liberty of one corner. The kit's set is the one the hand-off views are
# written and read back with. The sign-off and the flow take the standard
# cells from the platform, which has an older release of them, and the flow
# also takes the platform's pad cells.
proc corner_libs {set corner} {
  global kit platform
  switch -- $corner {
    slow {
      lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} cells pads srams
    }
    typ {
      lassign {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} cells pads srams
    }
    fast {
      lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} cells pads srams
    }
    default {
      error "unknown corner '$corner', not slow, typ or fast"
    }
  }
  switch -- $set {
    kit {
      set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
    }
    signoff {
      set libs [list $platform/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
    }
    flow {
      set libs [list $platform/lib/sg13g2_stdcell_$cells.lib $platform/lib/sg13g2_io_$pads.lib]
    }
    default {
      error "unknown Liberty set '$set', not kit, signoff or flow"
    }
  }
  foreach size {512x64 512x32} {
    lappend libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
  }
  foreach lib $libs {
    require_input $lib
  }
  return $libs
}

# A mode's SDC, without set_driving_cell where DRIVING_CELL is 0
proc read_mode_sdc {sdc_file work_dir} {
  require_input $sdc_file
  set ::clock_tree_built 1
  if {![info exists ::env(DRIVING_CELL)] || $::env(DRIVING_CELL)} {
    read_sdc $sdc_file
    return
  }
  set file [open $sdc_file r]
  set lines [split [read $file] "\n"]
  close $file
  file mkdir $work_dir
  set copy $work_dir/[file rootname [file tail $sdc_file]]_without_driving_cell.sdc
  set file [open $copy w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $file
  read_sdc $copy
}

# The sign-off times recovery and removal as well. The layout tool has no
# switch for it.
proc enable_recovery_checks {} {
  if {[info commands sta::set_recovery_removal_checks_enabled] ne ""} {
    sta::set_recovery_removal_checks_enabled 1
  }
}

# One row per endpoint and check, as the sign-off's sta.tsv has them, then
# the worst slack of each side.
proc write_slacks {path args} {
  file mkdir [file dirname $path]
  set file [open $path.partial w]
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
      set slack [format %.6f [expr {[$end slack] * 1e9}]]
      set pin [$end pin]
      puts $file [join [list slack $side [$end check_role] [$pin is_top_level_port] $slack \
        [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $file [join [list worst $side $worst] \t]
    puts "worst slack $side $args: $worst ns"
  }
  close $file
  file rename -force $path.partial $path
}

# Nets on the worst setup paths, each with its driver and the path's rank
proc write_path_nets {path count} {
  set file [open $path.partial w]
  set rank 0
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    set endpoint [get_full_name [$end pin]]
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] ni {output bidirect} && ![$pin is_top_level_port]} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      puts $file [join [list $rank [get_full_name $net] [get_full_name $pin] $endpoint] \t]
    }
  }
  close $file
  file rename -force $path.partial $path
}

set_cmd_units -time ns -capacitance fF -resistance kohm
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

switch -- $job {
  netlist {
    # the integrator's session: hand-off netlist, Liberty, SPEF and SDC
    set corner $::env(CORNER)
    set netlist $::env(NETLIST)
    set spef $::env(SPEF_FILE)
    set sdc $::env(SDC_FILE)
    set order [expr {[info exists ::env(ORDER)] ? $::env(ORDER) : "spef_sdc"}]
    set libraries [expr {[info exists ::env(LIBRARIES)] ? $::env(LIBRARIES) : "kit"}]
    require_input $netlist
    require_input $spef
    foreach lib [corner_libs $libraries $corner] {
      read_liberty $lib
    }
    read_verilog $netlist
    link_design yasp_chip

    switch -- $order {
      spef_sdc {
        read_spef $spef
        read_mode_sdc $sdc $::env(WORK_DIR)
      }
      sdc_spef {
        read_mode_sdc $sdc $::env(WORK_DIR)
        read_spef $spef
      }
      default {
        error "unknown order '$order', not spef_sdc or sdc_spef"
      }
    }
    report_parasitic_annotation

    enable_recovery_checks
    write_slacks $::env(OUT_FILE)
    if {[info exists ::env(NETS_FILE)]} {
      write_path_nets $::env(NETS_FILE) 20
    }
  }

  layout {
    # the flow's own extraction, on the routed database in the layout tool
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs flow $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $::env(ODB_FILE)
    read_mode_sdc $::env(SDC_FILE) $::env(WORK_DIR)
    if {![info exists ::env(SET_RC)] || $::env(SET_RC)} {
      source $platform/setRC.tcl
    }

    extract_parasitics -for_timing -ext_model_file $rules
    enable_recovery_checks
    foreach corner $corners {
      write_slacks $::env(OUT_PREFIX)_$corner.tsv -corner $corner
    }
    if {[info exists ::env(SPEF_FILE)]} {
      write_spef $::env(SPEF_FILE)
    }
  }

  extract {
    # a nominal extraction of the DEF with the sign-off's engine and rules,
    # with the vias at the technology LEF's cut resistance or at setRC.tcl's
    foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
        $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
        $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef] {
      read_lef $lef
    }
    read_def $::env(DEF_FILE)
    set cuts [dict create \
      lef {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} \
      flow {Cont 22.0 Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22}]
    set tech [ord::get_db_tech]
    dict for {layer ohms} [dict get $cuts $::env(VIAS)] {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(SPEF_FILE)
  }

  scale {
    # a copy of a nominal SPEF with its R and C units scaled
    set factors [dict create R $::env(RES_FACTOR) C $::env(CAP_FACTOR)]
    set in [open $::env(SPEF_FILE) r]
    set out $::env(OUT_FILE)
    set copy [open $out.partial w]
    fconfigure $in -buffersize 1000000
    fconfigure $copy -buffersize 1000000
    set scaled 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*([RC])_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> kind value unit]} {
        set line "*${kind}_UNIT [format %g [expr {$value * [dict get $factors $kind]}]] $unit"
        incr scaled
      } elseif {[string match "*NAME_MAP*" $line]} {
        puts $copy $line
        fcopy $in $copy
        break
      }
      puts $copy $line
    }
    close $in
    close $copy
    if {$scaled != 2} {
      error "$::env(SPEF_FILE) has $scaled R and C units in its header, not two"
    }
    file rename -force $out.partial $out
  }

  default {
    error "unknown job '$job', not netlist, layout, extract or scale"
  }
}
