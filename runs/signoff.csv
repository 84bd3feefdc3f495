name,figure,value
dhz,bench_grid_lag_frames,1
dhz,bench_latency_cycles,18
dhz,bench_pixels_per_kcycle,1000
dhz,cell_area_um2,843767
dhz,core_area_um2,3.01504e+06
dhz,die_area_um2,3.09087e+06
dhz,die_aspect,1.25
dhz,excepted_endpoints,1100
dhz,exceptions,10
dhz,hold_slack_ns,0.050196
dhz,max_delays_ns,8.333
dhz,period_ns,8.333
dhz,power_mw,43.8003
dhz,setup_slack_ns,1.82777
dhz,synth_cells,84273
dhz,timed_endpoints,24784
dhz,wire_length_um,2.87709e+06
dhz150,bench_grid_lag_frames,1
dhz150,bench_latency_cycles,18
dhz150,bench_pixels_per_kcycle,1000
dhz150,cell_area_um2,843767
dhz150,core_area_um2,3.01504e+06
dhz150,die_area_um2,3.09087e+06
dhz150,die_aspect,1.25
dhz150,excepted_endpoints,1100
dhz150,exceptions,10
dhz150,hold_slack_ns,0.050196
dhz150,max_delays_ns,8.333
dhz150,period_ns,6.666
dhz150,power_mw,54.5596
dhz150,setup_slack_ns,0.160768
dhz150,synth_cells,84273
dhz150,timed_endpoints,24784
dhz150,wire_length_um,2.87709e+06
