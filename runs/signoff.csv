name,figure,value
sector,bench_lanes,8
sector,bench_sensor_pair_cycles,32
sector,cell_area_um2,454199
sector,core_area_um2,1.34819e+06
sector,die_area_um2,1.38415e+06
sector,excepted_endpoints,0
sector,exceptions,3
sector,hold_slack_ns,0.114356
sector,pair_cycles_at_8_lanes,32
sector,period_ns,7.352
sector,power_mw,14.7954
sector,setup_slack_ns,0.381188
sector,synth_cells,14475
sector,timed_endpoints,27795
sector,wire_length_um,1.3797e+06
soest_tex,bench_event_latency_cycles,530
soest_tex,bench_event_spacing_cycles,300
soest_tex,bench_events_end_ns,45851
soest_tex,bench_events_start_ns,24177
soest_tex,bench_idle_window_cycles,3000
soest_tex,bench_lanes,8
soest_tex,cell_area_um2,1.57781e+06
soest_tex,core_area_um2,8.96344e+06
soest_tex,die_area_um2,9.49054e+06
soest_tex,event_latency_over_bound,-70
soest_tex,excepted_endpoints,984
soest_tex,exceptions,10
soest_tex,hold_slack_ns,0.164627
soest_tex,max_delays_ns,7.352
soest_tex,period_ns,7.352
soest_tex,power_mw,77.4919
soest_tex,setup_slack_ns,0.642133
soest_tex,synth_cells,59294
soest_tex,timed_endpoints,75694
soest_tex,wire_length_um,5.79124e+06
