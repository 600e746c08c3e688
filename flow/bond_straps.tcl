# Straps between the bond pads and their pads

# A bond pad only abuts the pin of its pad, so its net has no metal of its
# own, and extraction stops on it as an open net. Each such net gets a
# TopMetal2 strap from the middle of the bond pad to the middle of the pad
# pin, inside the two pins and on their own net. The chip pin then stays on
# the bond pad alone: its second shape on the pad pin would close a loop
# with the strap, which extraction refuses as well.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bond ""
  set pad ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::env(IO_BONDPAD_NAME)} {
      set bond $iterm
    } elseif {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad $iterm
    }
  }
  if {$bond eq "" || $pad eq ""} {
    continue
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    utl::error FLW 80 "Pad net [$net getName] is routed already."
  }
  set bond_box [$bond getBBox]
  set pad_box [$pad getBBox]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  if {$bond_x != $pad_x && $bond_y != $pad_y} {
    utl::error FLW 81 "Bond pad of [$net getName] is not in line with its pad pin."
  }

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set inside 1
      foreach box [$bpin getBoxes] {
        if {[$box xMin] < [$pad_box xMin] || [$box yMin] < [$pad_box yMin] ||
            [$box xMax] > [$pad_box xMax] || [$box yMax] > [$pad_box yMax]} {
          set inside 0
        }
      }
      if {$inside} {
        odb::dbBPin_destroy $bpin
      }
    }
  }

  # The pad nets are special nets, so the strap is a special wire.
  set half [expr {[$layer getWidth] / 2}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer \
    [expr {min($bond_x, $pad_x) - $half}] [expr {min($bond_y, $pad_y) - $half}] \
    [expr {max($bond_x, $pad_x) + $half}] [expr {max($bond_y, $pad_y) + $half}] IOWIRE
  incr straps
}
puts "Bond pad straps: $straps"
