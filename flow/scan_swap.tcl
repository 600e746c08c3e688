# Scan flops in place of the plain ones

# Each flop is rebuilt as its scan twin with the same name and connections,
# because the twin has two more pins and the database cannot swap masters
# of different pin counts. This runs before the power grid, since the
# scan replacement that OpenROAD offers crashes on IHP once the grid exists.
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin eq "NULL"} {
    utl::error FLW 10 "Flop [$inst getName] ([$master getName]) has no scan twin."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setDoNotTouch $dont_touch

  incr swapped
  incr area_before [expr {[$master getWidth] * [$master getHeight]}]
  incr area_after [expr {[$twin getWidth] * [$twin getHeight]}]
}

set dbu [$block getDbUnitsPerMicron]
puts [format "Scan flops: %d swapped, flop area %.0f um2 before and %.0f um2 after" \
  $swapped [expr {$area_before / $dbu / $dbu}] [expr {$area_after / $dbu / $dbu}]]
if {$swapped == 0} {
  utl::error FLW 11 "No flop found to swap for scan."
}
