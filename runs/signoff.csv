name,figure,value
drv_lane,bench_frame_ops_per_cycle,2
drv_lane,bench_samples_per_cycle,2
drv_lane,bench_start_latency_ns,13.6286
drv_lane,cell_area_um2,4484.69
drv_lane,core_area_um2,7593.26
drv_lane,die_area_um2,7764.49
drv_lane,excepted_endpoints,294
drv_lane,exceptions,23
drv_lane,hold_slack_ns,0.005033
drv_lane,max_delays_ns,0.9412
drv_lane,multicycles,-1
drv_lane,period_ns,0.9412
drv_lane,power_mw,13.9239
drv_lane,setup_slack_ns,0.004628
drv_lane,synth_cells,33303
drv_lane,timed_endpoints,13022
drv_lane,wire_length_um,213247
drv_top,bench_frame_ops_per_cycle,2
drv_top,bench_samples_per_cycle,2
drv_top,bench_start_latency_ns,13.6286
drv_top,cell_area_um2,8010.05
drv_top,core_area_um2,55305.9
drv_top,die_area_um2,56115.5
drv_top,excepted_endpoints,4866
drv_top,exceptions,30
drv_top,hold_slack_ns,-0.002823
drv_top,max_delays_ns,0.9412
drv_top,multicycles,2
drv_top,period_ns,0.9412
drv_top,power_mw,97.5772
drv_top,setup_slack_ns,-0.045773
drv_top,synth_cells,51029
drv_top,timed_endpoints,35698
drv_top,wire_length_um,791117
