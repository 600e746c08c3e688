# SRAM read registers at their data pins

# The lane regions go first, as on the derivative.
source [file join [file dirname [info script]] lane_regions.tcl]

# At 130 MHz the SRAM's clock-to-output leaves about 0.7 ns for the wire to
# the register that takes its read data. Before global placement each of
# those registers is put at the SRAM's pin edge, in line with its pin, and
# held there, so that the placer brings their loads to them. They are
# released after global placement (flow/sram_read_registers_release.tcl),
# and detailed placement then puts each into the nearest free site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(12.0 * $dbu)}]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y
set moved 0
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr sram_count
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      utl::error FLW 90 "No shape of [$inst getName]/[[$iterm getMTerm] getName] to place its register at."
    }
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $gap}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    set registers 0
    set loads 0
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst || ![$load isInputSignal]} {
        continue
      }
      incr loads
      if {![regexp {^sg13g2_s?df} [[$load_inst getMaster] getName]]} {
        continue
      }
      set x [expr {$pin_x - [[$load_inst getMaster] getWidth] / 2}]
      set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
      set y_row [expr {$row_y + round(double($y - $row_y) / $row_height) * $row_height}]
      $load_inst setLocation $x $y_row
      $load_inst setPlacementStatus FIRM
      incr registers
      incr moved
    }
    # a bit that the design never reads
    if {$loads == 0} {
      continue
    }
    if {$registers != 1 || $loads != 1} {
      utl::error FLW 91 "[$inst getName]/[[$iterm getMTerm] getName] drives $loads loads and $registers registers, expected one register alone."
    }
  }
}
if {$sram_count == 0} {
  utl::error FLW 92 "No SRAM found to place read registers at."
}
puts "SRAM read registers held at their pins: $moved of $sram_count SRAMs"
