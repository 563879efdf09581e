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
