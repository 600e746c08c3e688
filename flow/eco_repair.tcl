# Repair of the patched layout under one mode's constraints

source [file join [file dirname [info script]] eco_load.tcl]
set mode $::env(ECO_MODE)

# Only the ECO's own cells and the buffers of this repair may change. The
# start cells are held, and locked for the legalization that follows.
set start [dict create]
set list [open $::env(ECO_START_CELLS)]
foreach name [split [string trim [read $list]] "\n"] {
  dict set start $name 1
}
close $list
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    lappend held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}

# The routed nets are extracted; the ECO's new nets have no wires yet and
# count with their pins alone. The ECO of release 1.2 keeps the router's own
# extraction at nominal, so that it rebuilds to the same layout.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] corners.tcl]
corners::extract_released

proc eco_slack_report {when} {
  foreach corner [sta::corners] {
    puts "ECO $::mode, [$corner name], $when:"
    report_checks -path_delay max -corner [$corner name] -format end -group_path_count 1 -digits 3
    report_checks -path_delay min -corner [$corner name] -format end -group_path_count 1 -digits 3
  }
}
# The sign-off judges the link capture flops by its port budgets at the pins,
# taking each capture edge with its own launch edge, and passes them. Under
# the plain SDC the repair would pair the edges of the DDR data crosswise and
# pad or buffer those inputs, so they are left out of this session's repair.
if {$mode eq "func"} {
  set_false_path -to [get_pins -hierarchical {u_core.u_adc_rx_*.capture_* u_core.u_pos_rx.capture_*} -filter "direction == input"]
}

eco_slack_report before
report_check_types -max_fanout -max_slew -max_capacitance -violators

# Setup and electrical repair belong to the functional mode, hold to both.
# The clock tree and every start cell stay as they are.
# Each step runs at one corner, as the sign-off times them: with both
# corners loaded, the forwarded link clocks mix their latencies and the
# capture flops of the links read misses that the sign-off does not see.
# Electrical repair takes no margin, since the start already meets every
# limit and a margin would buffer start nets that the ECO did not touch.
switch $::env(ECO_REPAIR) {
  setup {
    repair_design
    repair_timing -setup -setup_margin 0.1 -skip_cell_moves -skip_last_gasp -skip_pin_swap -skip_gate_cloning
  }
  hold {
    # Only the ends under the margin are padded, so that start nets that
    # meet it keep their wires.
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_last_gasp
  }
}
detailed_placement
check_placement
eco_slack_report after

foreach item $held {
  lassign $item inst touch status
  $inst setDoNotTouch $touch
  $inst setPlacementStatus $status
}
eco_write $::env(ECO_OUTPUT)
