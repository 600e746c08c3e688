# Standard cells and SRAMs over the core area of the layout in DEF_FILE

set target 53.0

if {[catch {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
                 $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                 $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef] {
    read_lef $lef
  }
  if {![file readable $::env(DEF_FILE)]} {
    error "no layout $::env(DEF_FILE)"
  }
  read_def $::env(DEF_FILE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "the layout has no core area"
  }

  # Fill and decap cells only occupy what is left, so they are not counted.
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    } else {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$cells == 0 || $macro_area == 0} {
    error "no standard cells or no SRAMs in the layout"
  }
  if {$unplaced > 0} {
    error "$unplaced cells or macros are not placed"
  }
} message]} {
  puts "FAIL: utilization: $message"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.0f um2, %d standard cells %.0f um2, SRAMs %.0f um2" $core_area $cells $cell_area $macro_area]

# The core is sized for the starting netlist, rounded to whole row and site
# steps. Repair, the clock tree and hold buffers add to it later, so up to
# seven points above the target pass, and three below.
set verdict [format "utilization %.1f %% (target %.0f %% at the start, %.0f to %.0f %% accepted), %s" \
  $utilization $target [expr {$target - 3}] [expr {$target + 7}] $::env(DEF_FILE)]
if {$utilization < $target - 3 || $utilization > $target + 7} {
  puts "FAIL: $verdict"
  exit 1
}
puts "PASS: $verdict"
