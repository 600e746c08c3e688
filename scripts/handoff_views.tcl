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
  source flow/corners.tcl
  set libs [corners::liberty $corner]
  set library_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set mode $::env(MODE)
  if {$mode ni {func shift}} {
    error "unknown mode '$mode', not func or shift"
  }
  set library_name yasp_chip_${mode}_$library_corner
  set sdc_file $::env(SDC_FILE)
  foreach path [list {*}$libs $sdc_file] {
    require_input $path
  }
  # The shift model reuses the parasitics that the functional session
  # extracted at the same corner.
  if {$mode eq "shift"} {
    set spef_file $::env(SPEF_FILE)
    require_input $spef_file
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
    read_liberty $lib
  }
  set loaded [lsort [lmap library [get_libs *] {get_name $library}]]
  puts "Liberty in this session: [join $loaded {, }]"
  if {[llength $loaded] != [llength $libs]} {
    error "[llength $loaded] Liberty libraries loaded, not the corner's [llength $libs]"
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

# pad nets
# The 43 nets from the bond pads to the pad cells are special nets with one
# TopMetal2 strap each, and the extractor skips special nets. Each becomes a
# signal net in this session, its strap a routed wire from the chip pin to
# the pad cell's pin, so that the SPEF carries it. The bond pad leaves the
# net because the netlists leave it out.
set pad_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    lappend boxes {*}[$swire getWires]
  }
  set bterms [$net getBTerms]
  set pad ""
  set bond ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "COVER"} {
      set bond $iterm
    } else {
      set pad $iterm
    }
  }
  if {[llength $boxes] != 1 || [llength $bterms] != 1 || $pad eq "" || $bond eq ""} {
    error "special net [$net getName] is not one strap from a chip pin to a pad"
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set half [expr {[$layer getWidth] / 2}]
  if {[$box getDX] >= [$box getDY]} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ends [list [list [expr {[$box xMin] + $half}] $y] [list [expr {[$box xMax] - $half}] $y]]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set ends [list [list $x [expr {[$box yMin] + $half}]] [list $x [expr {[$box yMax] - $half}]]]
  }
  set pin_box [$pad getBBox]
  lassign [lindex $ends 1] x y
  if {$x < [$pin_box xMin] || $x > [$pin_box xMax] || $y < [$pin_box yMin] || $y > [$pin_box yMax]} {
    set ends [lreverse $ends]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $bond disconnect
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint {*}[lindex $ends 0]
  $encoder addBTerm [lindex $bterms 0]
  $encoder addPoint {*}[lindex $ends 1]
  $encoder addITerm $pad
  $encoder end
  incr pad_nets
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$pad_nets != $signal_pins} {
  error "$pad_nets pad nets for $signal_pins signal pins"
}
puts "pad nets made routed signal nets: $pad_nets"

# parasitics
if {$mode eq "func"} {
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
  # The wires are extracted as the sign-off extracts them, and the corner's
  # SPEF differs from the nominal one only in its capacitance unit.
  set nominal $work_dir/yasp_chip_nominal_$corner.spef
  corners::extract $nominal
  set spef_file $out_dir/yasp_chip_$corner.spef
  corners::corner_spef $nominal $corner $spef_file.partial
  finish_view $spef_file.partial $spef_file "*SPEF"
}
read_spef $spef_file

# constraints
# The timing model would count the board's driving cell into every arc, so
# the copy read here leaves set_driving_cell out.
set ::clock_tree_built 1
set file [open $sdc_file r]
set lines [split [read $file] "\n"]
close $file
set model_sdc $work_dir/yasp_chip_${mode}_$corner.sdc
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $file
read_sdc $model_sdc

# timing model
set lib_file $out_dir/yasp_chip_${mode}_$corner.lib
write_timing_model -library_name $library_name -cell_name yasp_chip $lib_file.partial
finish_view $lib_file.partial $lib_file "library ($library_name)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
