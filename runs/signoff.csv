name,figure,value
neuquen_tdp,bench_cycles,43716
neuquen_tdp,bench_lane_cycles_per_pixel,36
neuquen_tdp,bench_lanes,3
neuquen_tdp,cell_area_um2,1.03868e+06
neuquen_tdp,core_area_um2,2.18675e+06
neuquen_tdp,die_area_um2,2.25314e+06
neuquen_tdp,excepted_endpoints,424
neuquen_tdp,exceptions,9
neuquen_tdp,hold_slack_ns,0.045454
neuquen_tdp,max_delays_ns,7.27
neuquen_tdp,period_ns,7.27
neuquen_tdp,power_mw,47.6325
neuquen_tdp,setup_slack_ns,0.031142
neuquen_tdp,synth_cells,48070
neuquen_tdp,timed_endpoints,39527
neuquen_tdp,wire_length_um,2.95777e+06
