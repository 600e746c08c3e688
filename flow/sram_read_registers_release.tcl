# SRAM read registers released after global placement

# The lane regions end with global placement, as on the derivative. Their
# boxes stay with the design, so that detailed placement can hold the lane
# registers near an edge (flow/lane_registers_hold.tcl).
foreach region [[ord::get_db_block] getRegions] {
  set box [lindex [$region getBoundaries] 0]
  odb::dbStringProperty_create [ord::get_db_block] "lane_region [$region getName]" \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
source [file join [file dirname [info script]] lane_regions_remove.tcl]

# The read registers that flow/sram_read_registers.tcl held at the SRAMs'
# pins may now move into free sites in detailed placement.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst ne $inst && [$load_inst getPlacementStatus] eq "FIRM"} {
        $load_inst setPlacementStatus PLACED
        incr released
      }
    }
  }
}
puts "SRAM read registers released: $released"
