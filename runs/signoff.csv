name,figure,value
yasp_chip,bench_fit_lanes,2
yasp_chip,bench_result_cycles,9008
yasp_chip,cell_area_um2,1.21469e+06
yasp_chip,core_area_um2,3.4027e+06
yasp_chip,die_area_um2,6.61004e+06
yasp_chip,excepted_endpoints,8983
yasp_chip,exceptions,18
yasp_chip,hold_slack_ns,0.043664
yasp_chip,max_delays_ns,58.695
yasp_chip,period_ns,8.695
yasp_chip,power_mw,42.2192
yasp_chip,result_latency_margin,-992
yasp_chip,setup_slack_ns,0.826708
yasp_chip,synth_cells,47903
yasp_chip,timed_endpoints,49390
yasp_chip,wire_length_um,3.71155e+06
yasp_chip_eco1,bench_fit_lanes,2
yasp_chip_eco1,bench_result_cycles,9008
yasp_chip_eco1,cell_area_um2,1.21708e+06
yasp_chip_eco1,core_area_um2,3.4027e+06
yasp_chip_eco1,die_area_um2,6.61004e+06
yasp_chip_eco1,excepted_endpoints,8991
yasp_chip_eco1,exceptions,18
yasp_chip_eco1,hold_slack_ns,0.025728
yasp_chip_eco1,max_delays_ns,58.695
yasp_chip_eco1,period_ns,8.695
yasp_chip_eco1,power_mw,42.2514
yasp_chip_eco1,result_latency_margin,-992
yasp_chip_eco1,setup_slack_ns,0.570965
yasp_chip_eco1,synth_cells,48044
yasp_chip_eco1,timed_endpoints,49409
yasp_chip_eco1,wire_length_um,3.75563e+06
yasp_chip_lanes4,bench_fit_lanes,4
yasp_chip_lanes4,bench_result_cycles,4892
yasp_chip_lanes4,cell_area_um2,1.3424e+06
yasp_chip_lanes4,core_area_um2,3.62948e+06
yasp_chip_lanes4,die_area_um2,6.92216e+06
yasp_chip_lanes4,excepted_endpoints,8933
yasp_chip_lanes4,exceptions,18
yasp_chip_lanes4,hold_slack_ns,0.078175
yasp_chip_lanes4,max_delays_ns,58.695
yasp_chip_lanes4,period_ns,8.695
yasp_chip_lanes4,power_mw,38.0755
yasp_chip_lanes4,result_latency_margin,-1108
yasp_chip_lanes4,setup_slack_ns,0.721397
yasp_chip_lanes4,synth_cells,56819
yasp_chip_lanes4,timed_endpoints,51532
yasp_chip_lanes4,wire_length_um,4.36707e+06
yasp_chip_lanes4_130,bench_fit_lanes,4
yasp_chip_lanes4_130,bench_result_cycles,4893
yasp_chip_lanes4_130,cell_area_um2,1.34472e+06
yasp_chip_lanes4_130,core_area_um2,3.62948e+06
yasp_chip_lanes4_130,die_area_um2,6.92216e+06
yasp_chip_lanes4_130,excepted_endpoints,8945
yasp_chip_lanes4_130,exceptions,18
yasp_chip_lanes4_130,hold_slack_ns,0.035005
yasp_chip_lanes4_130,max_delays_ns,57.692
yasp_chip_lanes4_130,period_ns,7.692
yasp_chip_lanes4_130,power_mw,41.172
yasp_chip_lanes4_130,result_latency_margin,-1107
yasp_chip_lanes4_130,result_time_margin_ns,-4898.98
yasp_chip_lanes4_130,setup_slack_ns,0.13482
yasp_chip_lanes4_130,synth_cells,57195
yasp_chip_lanes4_130,timed_endpoints,51578
yasp_chip_lanes4_130,wire_length_um,4.62624e+06
