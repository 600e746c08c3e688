run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
layout_01_scan_pads,3e29d6b,floorplan,,,,,,,62733,stopped in the pad ring: synthesis dropped u_pad_scan_en and u_pad_scan_in_0..3
layout_02_grid_pitch,3e29d6b,place,-0.287,-10.264,-0.679,0.0999,,1285704,70112,"stripe pitch 75.6 -> 37.8 um: IR VDD 1.71 -> 1.19 %, VSS 1.99 -> 1.18 % (63 mW estimate)"
layout_03_scan_enable_tree,3e29d6b,place,-0.287,-10.264,-0.679,0.0999,,1285704,70112,own scan_en tree: 5 levels and 1669 buffers instead of repair's 29 levels and 2441
layout_04_first_placement,3e29d6b,place,-0.387,-10.412,-0.672,0.0986,,1267734,66011,"netlist of 58887 cells with scan pads added; core_clk +0.758 (SRAM read), links -0.39/-0.29 at ideal clocks (port paths); check_floorplan passed, fails on a turned macro"
synth_lanes4,3e29d6b,synthesis,-1.138,-106.083,,,,987241,57346,"FIT_LANES=4, input stamp 6bc72c785c8c on an uncommitted RTL tree; ideal clocks before repair; logic cells 54605, buffers 2674, ties 2; area is standard cells only; worst path CORDIC iteration shift"
synth_lanes2,3e29d6b,synthesis,-1.294,-116.624,,,,885422,48548,"FIT_LANES=2 by the top-level parameter, same RTL; logic cells 46531, buffers 1950, ties 2; area is standard cells only"
synth_default2,9d86ddd,synthesis,-1.330,-129.029,,,,876108,47948,"RTL default FIT_LANES=2 (working tree), stamp d9c05e52fff3; logic 46027, buffers 1854; four lanes on the same sources 56472 cells, logic 54311; equivalent to the RTL"
