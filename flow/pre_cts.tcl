# Before the clock tree

set block [ord::get_db_block]

# The SRAM clock pins are taken off the core clock here and hung on the
# register tree after it is built. Left on, they get a short tree of their
# own, about 0.9 ns ahead of the registers.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 60 "SRAM [$inst getName] has no clock on A_CLK."
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::sram_clock_pins] != 6} {
  utl::error FLW 61 "Found [llength $::sram_clock_pins] SRAM clock pins, not 6."
}

# Each link clock mux goes to the core edge in front of its clock pad, at
# the middle of the link's capture flops, so that the capture branches
# built after the tree start next to the pads.
set dbu [$block getDbUnitsPerMicron]
foreach {mux receiver} {
  u_core.u_clock_mux_adc_a.u_cell u_core.u_adc_rx_a
  u_core.u_clock_mux_adc_b.u_cell u_core.u_adc_rx_b
  u_core.u_clock_mux_pos.u_cell u_core.u_pos_rx
} {
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$receiver.capture_*" [$inst getName]]} {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 62 "No capture flops found under $receiver."
  }
  set mux_inst [$block findInst $mux]
  if {$mux_inst eq "NULL"} {
    utl::error FLW 63 "No clock mux $mux."
  }
  $mux_inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $mux_inst setPlacementStatus PLACED
  puts [format "Clock mux %s moved to (%.1f, %.1f)" $mux [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
}
detailed_placement
