name,figure,value
drv_lane,bench_frame_ops_per_cycle,2
drv_lane,bench_samples_per_cycle,2
drv_lane,bench_start_latency_ns,13.6286
drv_lane,cell_area_um2,4472.56
drv_lane,core_area_um2,7593.26
drv_lane,die_area_um2,7764.49
drv_lane,excepted_endpoints,292
drv_lane,exceptions,21
drv_lane,hold_slack_ns,0.004276
drv_lane,max_delays_ns,0.9412
drv_lane,multicycles,-1
drv_lane,period_ns,0.9412
drv_lane,power_mw,13.8857
drv_lane,setup_slack_ns,-0.000867
drv_lane,synth_cells,33258
drv_lane,timed_endpoints,13022
drv_lane,wire_length_um,218648
