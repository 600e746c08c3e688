# Lane registers placed again after detailed placement

# flow/lane_registers_hold.tcl made them FIRM while the improver ran.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "FIRM"
      && [regexp {^u_core\.u_fit\.g_lane\\?\[\d+\\?\]\.} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Lane registers placed again: $released"
