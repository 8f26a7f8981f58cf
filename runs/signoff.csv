name,figure,value
sector,bench_lanes,8
sector,bench_sensor_pair_cycles,32
sector,cell_area_um2,444951
sector,core_area_um2,1.34755e+06
sector,die_area_um2,1.38351e+06
sector,excepted_endpoints,0
sector,exceptions,3
sector,hold_slack_ns,0.071789
sector,pair_cycles_at_8_lanes,32
sector,period_ns,7.352
sector,power_mw,17.1973
sector,setup_slack_ns,0.186553
sector,synth_cells,14399
sector,timed_endpoints,27312
sector,wire_length_um,1.45293e+06
