# Picture of the routed chip in DEF_FILE, written to IMAGE_FILE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
               $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
               $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Signal wires on Metal2 to Metal4 over the cells, with the top grid layers
# and the fill cells left out, so that the SRAMs and the wiring between
# them stay readable.
save_image -width 800 \
  -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_FILE)
