name,figure,value
neuquen_tdp,bench_cycles,42570
neuquen_tdp,bench_lane_cycles_per_pixel,35.98
neuquen_tdp,bench_lanes,3
neuquen_tdp,cell_area_um2,1.19085e+06
neuquen_tdp,core_area_um2,2.38543e+06
neuquen_tdp,die_area_um2,2.4576e+06
neuquen_tdp,excepted_endpoints,424
neuquen_tdp,exceptions,9
neuquen_tdp,hold_slack_ns,0.055841
neuquen_tdp,max_delays_ns,7.27
neuquen_tdp,period_ns,7.27
neuquen_tdp,power_mw,48.9438
neuquen_tdp,setup_slack_ns,0.110639
neuquen_tdp,synth_cells,59376
neuquen_tdp,timed_endpoints,42264
neuquen_tdp,wire_length_um,3.29562e+06
