# Hand-off views of the routed chip, one view or corner per session

set view $::env(VIEW)
set def_file $::env(DEF_FILE)
set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc require_input {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# A view is written under a temporary name and renamed only once it is
# complete, so a failed session leaves no view behind for make to take.
proc finish_view {partial path marker} {
  if {![file exists $partial] || [file size $partial] == 0} {
    error "empty or missing output $path"
  }
  set file [open $partial r]
  set head [read $file 65536]
  close $file
  if {[string first $marker $head] < 0} {
    error "$path does not begin like a view of its kind (no '$marker')"
  }
  file rename -force $partial $path
  puts "written $path, [file size $path] bytes"
}

# inputs
require_input $def_file
# The router's own database cannot be read here, so the views come from its
# DEF. That DEF must not be older than the database it was written from.
if {[info exists ::env(ODB_FILE)] && [file exists $::env(ODB_FILE)]
    && [file mtime $::env(ODB_FILE)] > [file mtime $def_file]} {
  error "$def_file is older than $::env(ODB_FILE)"
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
foreach lef $lefs {
  require_input $lef
}

# corner views
if {$view eq "timing"} {
  set corner $::env(CORNER)
  switch -- $corner {
    slow {
      set libs [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
      set library_name yasp_chip_slow_1p08V_125C
      set rc_factor 1.11
    }
    typ {
      set libs [list sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
      set library_name yasp_chip_typ_1p20V_25C
      set rc_factor 1.00
    }
    fast {
      # The kit characterizes its SRAMs at -55 C for the fast corner.
      set libs [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
      set library_name yasp_chip_fast_1p32V_m40C
      set rc_factor 0.89
    }
    default {
      error "unknown corner '$corner', not slow, typ or fast"
    }
  }
  set sdc_file $::env(SDC_FILE)
  set rules $platform/IHP_rcx_patterns.rules
  foreach path [list {*}[lmap lib $libs {set lib $kit/$lib}] $sdc_file $rules] {
    require_input $path
  }
} elseif {$view ni {lef netlist}} {
  error "unknown view '$view', not lef, netlist or timing"
}

# layout
foreach lef $lefs {
  read_lef $lef
}
if {$view eq "timing"} {
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $kit/$lib
  }
}
read_def $def_file
set block [ord::get_db_block]
file mkdir $out_dir $work_dir

# A net named exactly like an instance (a clock root buffer and its output)
# reads back from SPEF as that instance's pins and loses its parasitics.
# Such nets get a suffix, in the netlist and the SPEF alike.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed for sharing an instance's name: $renamed"

# abstract
if {$view eq "lef"} {
  set lef_file $out_dir/yasp_chip.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.partial
  finish_view $lef_file.partial $lef_file "MACRO yasp_chip"
  exit 0
}

# netlists
# Bond pads, pad fillers, corners and fill cells are left out, since they
# are physical only.
if {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match COVER* [$master getType]] || [string match *SPACER [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  set netlist $out_dir/yasp_chip.v
  write_verilog -remove_cells $physical $netlist.partial
  finish_view $netlist.partial $netlist "module yasp_chip"
  set pg_netlist $out_dir/yasp_chip_pg.v
  write_verilog -include_pwr_gnd -remove_cells $physical $pg_netlist.partial
  finish_view $pg_netlist.partial $pg_netlist "module yasp_chip"
  exit 0
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$def_file has no routed signal nets"
}
# The rules are nominal. They are scaled as the sign-off's RC corners are,
# 11% up at the slow corner and 11% down at the fast one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor $rc_factor -cc_factor $rc_factor -gndc_factor $rc_factor
set spef_file $out_dir/yasp_chip_$corner.spef
write_spef $spef_file.partial
finish_view $spef_file.partial $spef_file "*SPEF"
read_spef $spef_file

# constraints
# The timing model would count the board's driving cell into every arc, so
# the copy read here leaves set_driving_cell out.
set ::clock_tree_built 1
set file [open $sdc_file r]
set lines [split [read $file] "\n"]
close $file
set model_sdc $work_dir/yasp_chip_func_$corner.sdc
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $file
read_sdc $model_sdc

# timing model
set lib_file $out_dir/yasp_chip_$corner.lib
write_timing_model -library_name $library_name -cell_name yasp_chip $lib_file.partial
finish_view $lib_file.partial $lib_file "library ($library_name)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
