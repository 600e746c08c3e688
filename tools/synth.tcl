# Synthesis of yasp_chip: gatesyn tools/synth.tcl OUT_DIR [FIT_LANES], from the repository root

lassign $argv out_dir fit_lanes
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR \[FIT_LANES\]"
}
file mkdir $out_dir
set_thread_count 4

# libraries: the cells first, since they give the units, then the pads, then the macros
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives the wires; without it the library's wire load model is taken.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads only where the RTL places them, and none of the cells that the platform bars from placement.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# registers as written, each with its own polarity, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set rtl_files {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {(#|//).*$} $line ""]]
    if {$line ne ""} {
        lappend rtl_files $line
    }
}
close $list
if {![llength $rtl_files]} {
    error "rtl/files.f lists no source"
}
# A lane count given here overrides the RTL's own.
if {$fit_lanes ne ""} {
    read_rtl -parameter FIT_LANES=$fit_lanes
}
read_rtl -top yasp_chip {*}$rtl_files
link_design yasp_chip

# The kit cells of the wrappers (clock gates, clock muxes, inverters), all named u_cell, stay as placed, also
# where an enable is constant.
set_dont_touch [get_cells -hierarchical *.u_cell]

# Every pad stays, also scan_en and scan_in, whose core side drives nothing until the layout stitches the chains.
set_dont_touch [get_cells u_pad_*]

read_sdc flow/yasp_func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
foreach clock {core_clk adc_dco_a adc_dco_b pos_clk spi_sck} {
    report_checks -to [get_clocks $clock] -path_count 5 > $out_dir/timing_$clock.rpt
}
report_checks -path_count 1000 -slack_max 0 -format end > $out_dir/violators.rpt
write_netlist $out_dir/yasp_chip.v
