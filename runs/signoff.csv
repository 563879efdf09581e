name,figure,value
rivulet_das,bench_frame_cycles,5504
rivulet_das,cell_area_um2,772512
rivulet_das,core_area_um2,2.99507e+06
rivulet_das,die_area_um2,3.07275e+06
rivulet_das,excepted_endpoints,462
rivulet_das,exceptions,10
rivulet_das,hold_slack_ns,0.082855
rivulet_das,max_delays_ns,6
rivulet_das,period_ns,8.333
rivulet_das,power_mw,66.0497
rivulet_das,setup_slack_ns,0.960902
rivulet_das,synth_cells,35912
rivulet_das,timed_endpoints,41089
rivulet_das,wire_length_um,1.93889e+06
