name,figure,value
rotation_tile,bench_cycles,11591
rotation_tile,bench_idle_from_ns,15389.3
rotation_tile,bench_idle_to_ns,105605
rotation_tile,bench_level_latency_cycles,13
rotation_tile,bench_pixel_interval_cycles,17
rotation_tile,bench_quarter_from_ns,14787.9
rotation_tile,bench_quarter_pixel_interval_cycles,68
rotation_tile,bench_quarter_to_ns,145661
rotation_tile,bench_workload_from_ns,24982.3
rotation_tile,bench_workload_to_ns,74059.8
rotation_tile,cell_area_um2,469501
rotation_tile,core_area_um2,681119
rotation_tile,die_area_um2,716935
rotation_tile,excepted_endpoints,0
rotation_tile,exceptions,4
rotation_tile,hold_slack_ns,0.089664
rotation_tile,period_ns,7.518
rotation_tile,power_mw,42.0545
rotation_tile,setup_slack_ns,0.590507
rotation_tile,synth_cells,26508
rotation_tile,timed_endpoints,14238
rotation_tile,wire_length_um,1.17461e+06
