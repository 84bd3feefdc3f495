name,figure,value
dhz,bench_grid_lag_frames,1
dhz,bench_latency_cycles,18
dhz,bench_pixels_per_kcycle,1000
dhz,cell_area_um2,802660
dhz,core_area_um2,3.01504e+06
dhz,die_area_um2,3.09087e+06
dhz,die_aspect,1.25
dhz,excepted_endpoints,1100
dhz,exceptions,10
dhz,hold_slack_ns,0.054564
dhz,max_delays_ns,8.333
dhz,period_ns,8.333
dhz,power_mw,49.9097
dhz,setup_slack_ns,0.175898
dhz,synth_cells,87912
dhz,timed_endpoints,23406
dhz,wire_length_um,2.82264e+06
