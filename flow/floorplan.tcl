# Core and die size from the netlist's cell area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area by kind
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
      incr flops
      set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
  }
}

# Pads are left out of the utilization, and every flop is counted with its
# scan twin, which replaces it right after the floorplan.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set needed [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# The core side is a whole number of 30.24 um steps (8 rows, 63 sites), so
# rows and sites fill it exactly.
set step 30.24
set side [expr {round(sqrt($needed) / $step) * $step}]

# ring margin: seal ring offset, bond pad, pad, then at least 36.5 um for
# the core ring (16.5 um) and the pad wires, rounded up to the same step
set pad_ring [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set margin [expr {ceil(($pad_ring + 36.5) / $step) * $step}]
set die [expr {ceil($side + 2 * $margin)}]

puts "Floorplan derivation"
puts [format "  standard cells        %10.0f um2 (%d flops)" $cell_area $flops]
puts [format "  scan twins            %10.0f um2" $scan_area]
puts [format "  macros                %10.0f um2" $macro_area]
puts [format "  core at %.0f %%          %10.0f um2, side %.2f um" $::env(CORE_UTILIZATION) $needed [expr {sqrt($needed)}]]
puts [format "  core side             %10.2f um (%d steps of %.2f um)" $side [expr {round($side / $step)}] $step]
puts [format "  utilization           %10.1f %%" [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($side * $side)}]]
puts [format "  core margin           %10.2f um (pad ring %.0f um)" $margin $pad_ring]
puts [format "  die side              %10.2f um" $die]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
set ::env(DIE_AREA) [list 0 0 $die $die]
unset ::env(CORE_UTILIZATION)
