# Timing repair behind the clock tree

# The constraints are read again with the tree built, so that every clock is
# propagated and port delays that follow the tree's mean arrival are set
# from the built tree.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] link_clocks.tcl]
detailed_placement

# scan runs that end on a synchronizer's first stage, mended ahead of the
# repair so that the changed scan paths get their hold repaired too
source [file join [file dirname [info script]] scan_run_ends.tcl]

repair_timing_helper
source [file join [file dirname [info script]] capture_data.tcl]
detailed_placement
check_placement -verbose
