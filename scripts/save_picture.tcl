# Picture of the layout in DEF_FILE, written to IMAGE_FILE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
               $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
               $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros, with the top grid layer for orientation
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
save_image -width $width \
  -display_option {Layers/* false} -display_option {Layers/TopMetal2 true} \
  -display_option {Nets/Signal false} \
  $::env(IMAGE_FILE)
