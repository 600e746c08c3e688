# Buffer tree for scan_en

# The scan enables are split by location into groups of at most eight, one
# buffer each at the group's centre, and so on upwards until the pad drives
# eight loads or fewer. Buffers and nets are kept from repair: the flow's
# global placement first removes every buffer that may be touched, and its
# timing repair would rebuild the tree as chains of buffers 30 and more
# deep.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set fanout 8

set pad_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set level {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend level [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# split a set of loads across its longer side, into whole groups
proc groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {int(ceil([llength $sorted] / 2.0 / $size)) * $size}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size] [groups [lrange $sorted $half end] $size]]
}

set depth 0
set buffers 0
set tree {}
while {[llength $level] > $fanout} {
  set next {}
  foreach group [groups $level $fanout] {
    set name scan_enable_buffer_$buffers
    set inst [odb::dbInst_create $block $buffer $name]
    set net [odb::dbNet_create $block ${name}_out]
    lappend tree $inst $net
    [$inst findITerm X] connect $net
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm item_x item_y
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend next [list [$inst findITerm A] $x $y]
    incr buffers
  }
  set level $next
  incr depth
}
foreach item $level {
  [lindex $item 0] connect $pad_net
}
foreach {inst net} $tree {
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "scan_en: $buffers buffers in $depth levels"
