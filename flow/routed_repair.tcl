# Slew and capacitance on the routed wires

# Detailed routing takes a few nets far round congested gcells. One such net
# behind a weak gate left the global route at 64 % of its slew limit and
# broke the limit once extracted at the slow corner. The routed nets are
# therefore extracted, every net within a fifth of a limit is repaired, and
# the nets that changed are routed again.
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(ROUTED_SIGNOFF_RC)] && $::env(ROUTED_SIGNOFF_RC)} {
  corners::extract_outside $::env(RESULTS_DIR)/routed_rc \
    [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
} else {
  corners::extract_released
}
global_route -start_incremental
if {[info exists ::env(ROUTED_CLOCK_LATE_LIMIT)]} {
  source [file join [file dirname [info script]] clock_balance_routed.tcl]
}
repair_design -slew_margin 20 -cap_margin 20
# Setup on the extracted wires, where the configuration asks for it
# (ROUTED_SETUP_MARGIN, ns). Cells are only sized and buffered, not moved.
# The pins' paths are left out: their capture is matched by
# flow/capture_data.tcl, and the flow's constraints budget them against the
# tree's mean arrival, not as the sign-off does. The exceptions stay in this
# session only.
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  set_false_path -from [all_inputs]
  set_false_path -to [all_outputs]
  report_worst_slack -max -digits 3
  report_tns -digits 3
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp -skip_pin_swap -skip_gate_cloning
  report_worst_slack -max -digits 3
  report_tns -digits 3
}
if {[info exists ::env(ROUTED_HOLD_MARGIN)]} {
  report_worst_slack -min -digits 3
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_last_gasp
  report_worst_slack -min -digits 3
}
detailed_placement
global_route -end_incremental
detailed_route -or_seed 1 -droute_end_iter 64
