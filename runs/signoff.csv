name,figure,value
rivulet_das,bench_frame_cycles,5504
rivulet_das,cell_area_um2,772089
rivulet_das,core_area_um2,2.99375e+06
rivulet_das,die_area_um2,3.07142e+06
rivulet_das,excepted_endpoints,460
rivulet_das,exceptions,10
rivulet_das,hold_slack_ns,0.063846
rivulet_das,max_delays_ns,6
rivulet_das,period_ns,8.333
rivulet_das,power_mw,65.7797
rivulet_das,setup_slack_ns,0.847892
rivulet_das,synth_cells,36034
rivulet_das,timed_endpoints,41088
rivulet_das,wire_length_um,1.9341e+06
rivulet_das-compact,bench_frame_cycles,5504
rivulet_das-compact,cell_area_um2,786114
rivulet_das-compact,core_area_um2,2.24096e+06
rivulet_das-compact,die_area_um2,2.30823e+06
rivulet_das-compact,excepted_endpoints,472
rivulet_das-compact,exceptions,10
rivulet_das-compact,hold_slack_ns,0.084829
rivulet_das-compact,max_delays_ns,6
rivulet_das-compact,period_ns,8.333
rivulet_das-compact,power_mw,66.0451
rivulet_das-compact,setup_slack_ns,0.78954
rivulet_das-compact,synth_cells,36118
rivulet_das-compact,timed_endpoints,41272
rivulet_das-compact,wire_length_um,1.92475e+06
rivulet_das-compact-eco2,bench_frame_cycles,5504
rivulet_das-compact-eco2,cell_area_um2,786114
rivulet_das-compact-eco2,core_area_um2,2.24096e+06
rivulet_das-compact-eco2,die_area_um2,2.30823e+06
rivulet_das-compact-eco2,excepted_endpoints,474
rivulet_das-compact-eco2,exceptions,10
rivulet_das-compact-eco2,hold_slack_ns,0.084829
rivulet_das-compact-eco2,max_delays_ns,6
rivulet_das-compact-eco2,period_ns,8.333
rivulet_das-compact-eco2,power_mw,66.0515
rivulet_das-compact-eco2,setup_slack_ns,0.789528
rivulet_das-compact-eco2,synth_cells,36118
rivulet_das-compact-eco2,timed_endpoints,41284
rivulet_das-compact-eco2,wire_length_um,1.92674e+06
rivulet_das-compact-lp,bench_frame_cycles,5504
rivulet_das-compact-lp,cell_area_um2,800521
rivulet_das-compact-lp,core_area_um2,2.24096e+06
rivulet_das-compact-lp,die_area_um2,2.30823e+06
rivulet_das-compact-lp,excepted_endpoints,474
rivulet_das-compact-lp,exceptions,10
rivulet_das-compact-lp,hold_slack_ns,0.076584
rivulet_das-compact-lp,max_delays_ns,6
rivulet_das-compact-lp,period_ns,8.333
rivulet_das-compact-lp,power_mw,56.008
rivulet_das-compact-lp,setup_slack_ns,1.00394
rivulet_das-compact-lp,synth_cells,37054
rivulet_das-compact-lp,timed_endpoints,41545
rivulet_das-compact-lp,wire_length_um,2.00852e+06
rivulet_das-eco1,bench_frame_cycles,5504
rivulet_das-eco1,cell_area_um2,776277
rivulet_das-eco1,core_area_um2,2.99375e+06
rivulet_das-eco1,die_area_um2,3.07142e+06
rivulet_das-eco1,excepted_endpoints,472
rivulet_das-eco1,exceptions,10
rivulet_das-eco1,hold_slack_ns,0.064253
rivulet_das-eco1,max_delays_ns,6
rivulet_das-eco1,period_ns,8.333
rivulet_das-eco1,power_mw,65.9107
rivulet_das-eco1,setup_slack_ns,0.848669
rivulet_das-eco1,synth_cells,36118
rivulet_das-eco1,timed_endpoints,41272
rivulet_das-eco1,wire_length_um,1.98344e+06
rivulet_das-fast,bench_frame_cycles,5504
rivulet_das-fast,cell_area_um2,799837
rivulet_das-fast,core_area_um2,2.24096e+06
rivulet_das-fast,die_area_um2,2.30823e+06
rivulet_das-fast,excepted_endpoints,474
rivulet_das-fast,exceptions,10
rivulet_das-fast,hold_slack_ns,0.07308
rivulet_das-fast,max_delays_ns,6
rivulet_das-fast,period_ns,7.142
rivulet_das-fast,power_mw,61.1915
rivulet_das-fast,setup_slack_ns,0.017335
rivulet_das-fast,synth_cells,37022
rivulet_das-fast,timed_endpoints,41545
rivulet_das-fast,wire_length_um,2.00671e+06
rivulet_das-fast31,bench_frame_cycles,5504
rivulet_das-fast31,cell_area_um2,803469
rivulet_das-fast31,core_area_um2,2.24096e+06
rivulet_das-fast31,die_area_um2,2.30823e+06
rivulet_das-fast31,excepted_endpoints,474
rivulet_das-fast31,exceptions,10
rivulet_das-fast31,hold_slack_ns,0.078211
rivulet_das-fast31,max_delays_ns,6
rivulet_das-fast31,period_ns,7.142
rivulet_das-fast31,power_mw,61.408
rivulet_das-fast31,setup_slack_ns,0.005948
rivulet_das-fast31,synth_cells,37369
rivulet_das-fast31,timed_endpoints,41825
rivulet_das-fast31,wire_length_um,2.00389e+06
rivulet_das-fast32,bench_frame_cycles,5504
rivulet_das-fast32,cell_area_um2,807677
rivulet_das-fast32,core_area_um2,2.24096e+06
rivulet_das-fast32,die_area_um2,2.30823e+06
rivulet_das-fast32,excepted_endpoints,474
rivulet_das-fast32,exceptions,10
rivulet_das-fast32,hold_slack_ns,0.083158
rivulet_das-fast32,max_delays_ns,6
rivulet_das-fast32,period_ns,7.142
rivulet_das-fast32,power_mw,61.8244
rivulet_das-fast32,setup_slack_ns,0.015329
rivulet_das-fast32,synth_cells,37379
rivulet_das-fast32,timed_endpoints,41828
rivulet_das-fast32,wire_length_um,2.04496e+06
