run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
layout_01_scan_pads,3e29d6b,floorplan,,,,,,,62733,stopped in the pad ring: synthesis dropped u_pad_scan_en and u_pad_scan_in_0..3
layout_02_grid_pitch,3e29d6b,place,-0.287,-10.264,-0.679,0.0999,,1285704,70112,"stripe pitch 75.6 -> 37.8 um: IR VDD 1.71 -> 1.19 %, VSS 1.99 -> 1.18 % (63 mW estimate)"
layout_03_scan_enable_tree,3e29d6b,place,-0.287,-10.264,-0.679,0.0999,,1285704,70112,own scan_en tree: 5 levels and 1669 buffers instead of repair's 29 levels and 2441
layout_04_first_placement,3e29d6b,place,-0.387,-10.412,-0.672,0.0986,,1267734,66011,"netlist of 58887 cells with scan pads added; core_clk +0.758 (SRAM read), links -0.39/-0.29 at ideal clocks (port paths); check_floorplan passed, fails on a turned macro"
synth_lanes4,3e29d6b,synthesis,-1.138,-106.083,,,,987241,57346,"FIT_LANES=4, input stamp 6bc72c785c8c on an uncommitted RTL tree; ideal clocks before repair; logic cells 54605, buffers 2674, ties 2; area is standard cells only; worst path CORDIC iteration shift"
synth_lanes2,3e29d6b,synthesis,-1.294,-116.624,,,,885422,48548,"FIT_LANES=2 by the top-level parameter, same RTL; logic cells 46531, buffers 1950, ties 2; area is standard cells only"
synth_default2,9d86ddd,synthesis,-1.330,-129.029,,,,876108,47948,"RTL default FIT_LANES=2 (working tree), stamp d9c05e52fff3; logic 46027, buffers 1854; four lanes on the same sources 56472 cells, logic 54311; equivalent to the RTL"
layout_05_lanes2_place,b2a47c6,place,-0.290,-10.267,-0.669,,,1090414,54366,"FIT_LANES=2 netlist of 47948 cells (working tree); core_clk +1.106, links -0.29 at ideal clocks; hold -0.669 slow and -0.278 fast before the tree; core 1844.64 um, die 2571 um"
layout_06_clock_tree,b2a47c6,cts,0.678,0.000,0.100,,,,,"SRAM clock pins on the register tree and own link capture branches: core_clk skew over every sink 1.53 -> 0.35 ns, insertion 2.29 ns (slow, estimated wires); branches matched within 40 ps; hold at the fast corner"
layout_07_global_route,b2a47c6,grt,0.679,0.000,0.100,1,,,,"overflow 486 -> 1 track: router adjustment 0.15 above Metal3, gap to the position SRAMs 100 -> 150 um with 40 % blockages at its mouths, channel between them 58 -> 80 um; estimated wires"
layout_08_routed_chip,686c84a,route,-2.505,-2.505,0.050,255,0,1139200,57354,"sign-off slack/clocks/electrical/placement/macros/grid/routing/antenna: all pass but spi_miso in shift (-2.505, pad 4.7 ns into 10 pF from a falling-edge flop); func setup +0.415 slow, hold +0.050 fast; core_clk skew 0.44/0.22 ns, insertion 2.74 ns; link port skew 0.47 of 0.6 ns; DRC means router violations"
layout_09_seal_and_fill,686c84a,gds,,,,,5,,,"seal ring and own fill: Activ 35.8 %, GatPoly 15.5 %, Metal1 38.9 %, Metal2 33.1 % (min 35), Metal3-5 43-45 %, top metals 30-38 %; density deck fails M2.j and M2Fil.h-M5Fil.h (core 800 um windows 15-22 %, min 25); 299-353 s; drc column counts failed density rules"
signoff_02,a984562,signoff,,,,,,,,"whole sign-off on the rebuilt layout: gatesim, equiv, rtl, lvs, power, ir (VDD 0.34 %, VSS 0.29 %), slack in both modes and every other layout and timing check pass; mutants open (22 of 30); own checks: link B fall spread 0.606 ns and core_clk skew 0.916 ns at the slow corner"
layout_10_capture_and_fill,cf8578a,gds,0.711,0.000,0.052,303,0,1139060,57290,"link data matched after each hold repair (18 delay cells): arrival spread 0.606 -> 0.084 ns slow; fill drawn between wires: Metal2 33.1 -> 37.4 %, every 800 um window passes; core_clk tree skew 0.495/0.219 ns, insertion 3.164/1.319 ns; wns and hold from sign-off run 03"
layout_11_slot_mouth,cf8578a,grt,,,,68,,,,"mouth density 40 -> 20 %: overflow 303 -> 68 tracks; 10 %: 116; not taken, detailed route is clean at 40 %"
signoff_03,cf8578a,signoff,0.711,0.000,0.052,,5433,1139060,57290,"whole run with --record: all checks pass but mutants (22 of 30) and drc (fill 0.41 um from corner pad metal, 12; fill off the 5 nm grid, 5421); density passes; record row left in pending"
signoff_04,0be013a,signoff,0.711,0.000,0.052,,1,1139060,57290,"whole run with --record, fill kept off corner pads and I/O fillers and on the grid: every fill rule passes, M2.j fails (Metal2 32.4 % over the die); mutants 22 of 30; figures written to runs/signoff.csv"
signoff_05,c04369f,signoff,0.711,0.000,0.052,,0,1139060,57290,"whole run: SIGNOFF OPEN, 29 checks pass, mutants open (22 of 30); DRC clean with density (Metal2 36.4 %), record within 2 % of run 04"
layout_12_lanes_and_gap,bc360c2,route,0.835,0.000,0.046,20,0,1134943,57375,"lane regions and gap 150 -> 300 um: global-route overflow 460 -> 20 tracks; trials at the corners 26 to 434; rtl check failed on one-bit unpacked arrays"
signoff_06,6545758,signoff,0.835,0.000,0.046,19,0,1134943,57375,"whole run: 28 pass; record fails (wire length +5 %, power +3 %), mutants open (24 of 30); own checks not run"
release_1_0,3bcc684,signoff,0.649,0.000,0.091,22,0,1156250,59976,"fresh worktree, empty build, --record: SIGNOFF OPEN, 28 pass, mutants open (24 of 30); own checks pass but core_clk skew in shift mode 0.688 ns; Activ 43.3 %, GatPoly 24.8 %"
layout_13_core_clock,b5103e8,route,0.827,0.000,0.044,22,0,1214686,65479,"tree evened out on a first global route, shift legs, SRAM lead 0.05 ns, routed slew repair, hold margin 0.2 ns: core_clk skew slow func 0.573 -> 0.283 ns, shift 0.688 -> 0.426 ns; seven attempts in the record"
release_1_1,b5103e8,signoff,0.827,0.000,0.044,22,0,1214686,65479,"fresh worktree, empty build, --record: SIGNOFF OPEN, 28 pass, mutants open (24 of 30, control 18 of 20); all six own checks pass; hold at fast 44 ps (shift)"
eco_01_scan_done,19b2641,eco-route,0.396,0.000,0.035,n/a,0,1216400,65687,"ECO scan_done on release 1.1's routed database: 3 changed register pins and 3 new flops, 302 gates copied, 110 removed, 626 nets rerouted by pins (928 by the sign-off); frozen and goals pass; equivalence failed three times before the cones were copied whole (record)"
release_1_2,19b2641,signoff,0.396,0.000,0.035,22,0,1216400,65687,"fresh worktree, empty build, --record, both levels: release 1.1 SIGNOFF OPEN 28 pass (DEF 987da379 again), ECO SIGNOFF OPEN 29 pass; mutants open at both; all own checks pass on both layouts; hold at fast 35 ps"
lanes4_01_placement,ba26baa,signoff-partial,0.027,0.000,0.101,32,n/a,,,"four-lane derivative: placement trials at global route (best 6 tracks, built layout 32, all with free tracks); sign-off l4_layout3 setup +0.027 hold +0.101; release 2.0 run ended by the memory limit (runs/release_2_0.rst); own checks all 6 pass"
release_2_0,fe9e6fd,signoff,0.027,0.000,0.101,32,0,1343541,75454,"fresh worktree, empty build, --record, three levels in 241 min (two sign-offs at a time, peak memory 42.2 GB): yasp_chip SIGNOFF OPEN 28 pass (DEF 987da379), eco1 SIGNOFF OPEN 29 pass (DEF 61d92672), lanes4 SIGNOFF OPEN 28 pass with goals (DEF becaa1d0); mutants open at all three; all own checks pass on all three; derivative hand-off views read back"
rc_correlation,45a7799,timing,0.027,,0.101,,,,,"release 2.0 and 1.2 layouts timed three ways (sign-off, hand-off SPEF in OpenSTA, the flow's extraction): hand-off -0.198 ns on the derivative's worst setup path, almost all from the kit's cell Liberty rev 0.1.4; flow about 0.5 ns optimistic at slow from its nominal corners (runs/rc_correlation.rst)"
release_2_1,8fc567f,signoff,0.387,0.000,0.101,32,0,1343541,75464,"fresh worktree, empty build, --record, three levels in 283 min (peak memory 43.4 GB): yasp_chip SIGNOFF OPEN 28 pass (DEF 987da379), eco1 SIGNOFF OPEN 29 pass (DEF 61d92672), lanes4 SIGNOFF OPEN 28 pass with goals (new DEF 60d9a9d7, routed repair on the sign-off corners); mutants open at all three; own checks pass but lanes4-check, listed; hand-off views of all three within 2 ps of the sign-off"
lanes4_130_01_release21_at_130,25255dd,timing,-0.586,-35.494,0.101,,,,,"release 2.1's routed DEF 60d9a9d7 timed at 7.692 ns on the sign-off's corners: 153 failing endpoints at func slow (solver 105, SRAM reads 39, phase generator 8, lane products 1), hold unchanged; twelve bench runs pass on the unchanged RTL at 7.692 ns (4893 cycles)"
lanes4_130_02_trial0,25255dd,place,-1.767,-70.842,,,,,57434,"grade's first synthesis of release 2.1's RTL at 7.692 ns, derivative's settings: placed core_clk -1.767 ns (80 endpoints, the solver's fetch), link inputs -0.386 on ideal clocks"
lanes4_130_02_trial1,25255dd,place,,,,,,,57381,"grade RTL, SRAM read registers moved after global placement: stopped by FLW-0091 (a read net already had a placement buffer)"
lanes4_130_02_trial2,25255dd,grt,0.051,0.000,,316,,,57381,"grade RTL, read registers held at their pins: placed core_clk -0.169 ns; global route 313 edges over by 316 tracks, 195 at the bank's east end (40 um east channel)"
lanes4_130_02_trial3,25255dd,grt,0.084,0.000,,12,,,57381,"as trial 2 with a 60 um east channel and lane registers held through the placement improver: 12 edges over by one track each, all with free tracks"
lanes4_130_02_trial4,25255dd,grt,,,,35,,,57381,"as trial 3 with the bank's corners thinned to 15 %: 32 edges over by 35 tracks; not kept"
lanes4_130_02_first_pass,4cb55d1,signoff,0.065,0.000,0.043,12,0,1335790,75819,"grade first whole sign-off alone (114 min): SIGNOFF FAIL, 26 pass; failed sdc (scan_in budget of 115 MHz), rtl (first-point copies merged by the RTL reading), mutants 24/30, record; DRC 0, LVS 25/25, goals 6/6 (4893 cycles), power 41.2 mW; every own check passes; DEF 3ee73043"
lanes4_130_02_recorded,02a8394,signoff,0.065,0.000,0.043,12,0,1335790,75819,"grade whole sign-off with --record, alone on 12 cores (111 min, peak 24.4 GB with CI on 3 cores for 23 min): SIGNOFF OPEN, 28 pass, open mutants 24/30; sdc 24/24, rtl 7/7 with the first-point copies as retimed; DEF 3ee73043"
eco_02_set_free_eco,a156226,signoff,0.571,0.000,0.026,,0,1217076,65839,"ECOs scan_done and set_free in one pass on release 1.1's routed database (DEF 6ee6a668): 405 gates copied, 3 flops, 128 removed; whole sign-off with --record on 7 cores beside the derivative's: SIGNOFF OPEN, 29 pass, open mutants 24/30; goals 0/423/128 moved/added/removed, 1,103 rerouted; frozen passes; all 6 own checks pass; hand-off readback passes"
eco_02_set_free_lanes4,c42a1c6,signoff,0.721,0.000,0.078,14,0,1342400,75872,"derivative with the scan set fix, new layout (DEF fccba2f0), global route 13 edges over by 14 tracks; whole sign-off with --record on 8 cores beside the ECO's: SIGNOFF OPEN, 28 pass, open mutants 24/30; own checks 6 of 7, lanes4-check open (2 of lane 3's registers 14.48 um); hand-off readback passes"
eco_02_set_free_grade_first,39e4054,signoff,-0.048,-0.048,,73,,,,"grade with the scan set fix, new layout (DEF eacdec1a), global route 73 edges over by one track; whole sign-off stopped after slack failed: sum_kind[0] to op_quad[17] at -0.048 ns, read +0.082 by the routed repair before its reroute; own routed timing -0.048 ns"
eco_02_set_free_grade_eco,cb09131,route,0.123,0.000,0.077,73,0,,,"grade's route stage with the setup ECO after detailed routing: extracted -0.049 ns, 4 cells sized up, +0.123 ns (DEF 3bd4dfdc); own routed timing func slow +0.135, func fast hold +0.077, shift fast hold +0.035 ns"
eco_02_set_free_grade,f7a3280,signoff,0.135,0.000,0.035,73,0,1344715,,"grade whole sign-off with --record on 7 cores (CI on 8 cores beside it for 12 min): SIGNOFF OPEN, 28 pass, open mutants 24/30; power 41.2 mW; result 4,893 cycles"
mutants_retry_01_eco1,173bf41,mutants,,,,,,,,"mutant check alone on yasp_chip_eco1, 7 jobs, 228 s: 24/30 all, 19/20 control, OPEN by its row; same draw and survivors as the recorded sign-off; proofs of regs :417, fit_ctrl :313 and :117 stop at 8 time frames, the rest empty"
mutants_retry_01_eco1_patience8,173bf41,mutants,,,,,,,,"scratch copy of the ECO's configuration with patience = 8, 4 jobs, 311 s: same figures, FAIL (no pending row for the scratch name); proofs still under prlimit --cpu=20"
mutants_retry_01_chip,173bf41,mutants,,,,,,,,"mutant check alone on yasp_chip, 4 jobs, 345 s: 24/30 all, 18/20 control, OPEN by its row; every survivor's proof log empty"
mutants_retry_01_lanes4,173bf41,mutants,,,,,,,,"mutant check alone on yasp_chip_lanes4, 4 jobs, 369 s: 24/30 all, 20/20 control, OPEN by its row; same draw as the recorded sign-off; every survivor's proof log empty"
mutants_retry_01_lanes4_130,173bf41,mutants,,,,,,,,"mutant check alone on yasp_chip_lanes4_130, 4 jobs, 385 s: 24/30 all, 20/20 control, OPEN by its row; same draw as the recorded sign-off; every survivor's proof log empty"
