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
detailed_placement
global_route -end_incremental
detailed_route -or_seed 1 -droute_end_iter 64
