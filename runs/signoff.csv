name,figure,value
sousse_ard,bench_lane_mults,6
sousse_ard,bench_merge_cycles,8
sousse_ard,bench_step_cycles,58054
sousse_ard,cell_area_um2,16070.7
sousse_ard,core_area_um2,60744.2
sousse_ard,die_area_um2,62896
sousse_ard,die_aspect,1.12226
sousse_ard,excepted_endpoints,335
sousse_ard,exceptions,15
sousse_ard,hold_slack_ns,0.001504
sousse_ard,max_delays_ns,0.943
sousse_ard,period_ns,0.943
sousse_ard,power_mw,95.4864
sousse_ard,setup_slack_ns,0.013547
sousse_ard,step_cycles_x_mults,348324
sousse_ard,synth_cells,94460
sousse_ard,timed_endpoints,93898
sousse_ard,wire_length_um,1.21541e+06
