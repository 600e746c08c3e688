# Slew and capacitance on the routed wires

# Detailed routing takes a few nets far round congested gcells. One such net
# behind a weak gate left the global route at 64 % of its slew limit and
# broke the limit once extracted at the slow corner. The routed nets are
# therefore extracted, every net within a fifth of a limit is repaired, and
# the nets that changed are routed again.
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
global_route -start_incremental
if {[info exists ::env(ROUTED_CLOCK_LATE_LIMIT)]} {
  source [file join [file dirname [info script]] clock_balance_routed.tcl]
}
repair_design -slew_margin 20 -cap_margin 20
# Setup on the extracted wires, where the configuration asks for it
# (ROUTED_SETUP_MARGIN, ns): on the derivative a solver path that met at
# global routing missed by 0.19 ns once routed and extracted at the slow
# corner. Cells are only sized and buffered, not moved. The pins' paths
# are left out: their capture is matched by flow/capture_data.tcl, and the
# flow's constraints budget them against the tree's mean arrival, not as
# the sign-off does. The exceptions stay in this session only.
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  set_false_path -from [all_inputs]
  set_false_path -to [all_outputs]
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp -skip_pin_swap -skip_gate_cloning
}
detailed_placement
global_route -end_incremental
detailed_route -or_seed 1 -droute_end_iter 64
