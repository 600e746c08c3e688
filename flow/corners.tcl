# Timing corners of the routed chip: Liberty and parasitics

# We time routed wires with the views and parasitics that the sign-off
# times them with. Its Liberty is the flow platform's standard cells (rev
# 0.1.3, where the kit holds rev 0.1.4) with the kit's pads and SRAMs. It
# extracts once with the kit's nominal rules and with each via at the
# resistance of its cut layer in the technology LEF, and then scales
# capacitance alone for its corners: its SPEF of the slow corner carries
# C_UNIT 1.12 PF, the typical one 1 PF and the fast one 0.88 PF, and every
# one keeps R_UNIT 1 OHM. Each extraction of the project goes through
# corners::extract, and each corner's copy through corners::corner_spef.
namespace eval corners {
  variable cap_scale [dict create slow 1.12 typ 1.00 fast 0.88]
  variable here [file dirname [file normalize [info script]]]
}

proc corners::platform_dir {} {
  if {[info exists ::env(PLATFORM_DIR)]} {
    return $::env(PLATFORM_DIR)
  }
  return $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

proc corners::rules {} {
  set rules [platform_dir]/IHP_rcx_patterns.rules
  if {![file readable $rules]} {
    error "no extraction rules $rules"
  }
  return $rules
}

# resistance of one cut of each via layer, from the technology LEF
proc corners::cut_resistances {} {
  set lef [platform_dir]/lef/sg13g2_tech.lef
  set file [open $lef r]
  set cuts [dict create]
  set layer ""
  set cut 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $cuts $layer]} {
      error "$lef gives no resistance for cut layer $layer"
    }
  }
  return $cuts
}

proc corners::scale {corner} {
  variable cap_scale
  foreach name [dict keys $cap_scale] {
    if {[string match "$name*" $corner]} {
      return [dict get $cap_scale $name]
    }
  }
  error "corner '$corner' is not slow, typ or fast"
}

# the sign-off's Liberty files of a corner
proc corners::liberty {corner} {
  set platform [platform_dir]/lib
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  switch -glob -- $corner {
    slow* {
      set files [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
    }
    typ* {
      set files [list $platform/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
    }
    fast* {
      # The kit characterizes its SRAMs at -55 C for the fast corner.
      set files [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
    }
    default {
      error "corner '$corner' is not slow, typ or fast"
    }
  }
  foreach file $files {
    if {![file readable $file]} {
      error "no Liberty $file"
    }
  }
  return $files
}

# Extracts the loaded layout at nominal into a SPEF. The vias are set to
# the technology LEF's values for the extraction only, so that the
# database keeps what the flow had given it.
proc corners::extract {spef} {
  set tech [ord::get_db_tech]
  set kept {}
  dict for {name ohms} [cut_resistances] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "the database has no layer $name"
    }
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  set failed [catch {extract_parasitics -ext_model_file [rules]} message]
  foreach {layer ohms} $kept {
    $layer setResistance $ohms
  }
  if {$failed} {
    error "extraction failed: $message"
  }
  file mkdir [file dirname $spef]
  write_spef $spef.[pid]
  file rename -force $spef.[pid] $spef
}

# The released layouts (release 1.1 and its ECO) were repaired on the
# router's own extraction at nominal, for both corners alike, and keep it in
# their layout steps so that they rebuild to the same DEF.
proc corners::extract_released {} {
  extract_parasitics -for_timing -ext_model_file [rules]
}

# A corner's copy of a nominal SPEF, with its capacitance unit scaled as
# the sign-off's is; every value stays as extracted.
proc corners::corner_spef {nominal corner out} {
  set factor [scale $corner]
  set in [open $nominal r]
  set copy [open $out.partial w]
  fconfigure $in -buffersize 1000000
  fconfigure $copy -buffersize 1000000
  set header 1
  set units 0
  while {[gets $in line] >= 0} {
    if {$header && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [format %g [expr {$value * $factor}]] $unit"
      incr units
    } elseif {$header && [string match "*NAME_MAP*" $line]} {
      set header 0
    }
    puts $copy $line
  }
  close $in
  close $copy
  if {$units != 1} {
    file delete $out.partial
    error "$nominal has $units capacitance units in its header, not one"
  }
  file rename -force $out.partial $out
}

# For a session of the router, which cannot run this extraction itself:
# the layout is written as DEF and extracted in a separate OpenROAD session
# on the same LEFs, and each timing corner reads its own copy.
proc corners::extract_outside {work_dir lefs} {
  variable here
  file mkdir $work_dir
  set def $work_dir/extract.def
  set spef $work_dir/nominal.spef
  write_def $def
  set log $work_dir/extract.log
  if {[catch {exec env CORNERS_DEF=$def CORNERS_LEFS=[join $lefs " "] CORNERS_SPEF=$spef \
      openroad -no_init -threads 1 -exit $here/corners.tcl > $log 2>@1} message]} {
    error "extraction session failed, see $log: $message"
  }
  foreach corner [sta::corners] {
    set name [$corner name]
    corner_spef $spef $name $work_dir/$name.spef
    read_spef -corner $name $work_dir/$name.spef
  }
  return $spef
}

if {[info exists ::env(CORNERS_DEF)]} {
  foreach lef $::env(CORNERS_LEFS) {
    read_lef $lef
  }
  read_def $::env(CORNERS_DEF)
  corners::extract $::env(CORNERS_SPEF)
}
