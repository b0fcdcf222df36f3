name,figure,value
rotation_tile,bench_commit_wait_cycles,2171
rotation_tile,bench_cycles,19583
rotation_tile,bench_idle_from_ns,10111.7
rotation_tile,bench_idle_to_ns,100328
rotation_tile,bench_level_latency_cycles,14
rotation_tile,bench_pixel_interval_cycles,34
rotation_tile,bench_quarter_from_ns,9510.3
rotation_tile,bench_quarter_pixel_interval_cycles,136
rotation_tile,bench_quarter_to_ns,271257
rotation_tile,bench_workload_from_ns,28042.1
rotation_tile,bench_workload_to_ns,126197
rotation_tile,cell_area_um2,285882
rotation_tile,core_area_um2,454409
rotation_tile,die_area_um2,483748
rotation_tile,excepted_endpoints,0
rotation_tile,exceptions,3
rotation_tile,hold_slack_ns,0.092953
rotation_tile,period_ns,7.518
rotation_tile,power_mw,19.4121
rotation_tile,setup_slack_ns,0.518749
rotation_tile,synth_cells,13998
rotation_tile,timed_endpoints,12389
rotation_tile,wire_length_um,652078
rotation_tile_eco,bench_commit_wait_cycles,2174
rotation_tile_eco,bench_cycles,20338
rotation_tile_eco,bench_idle_from_ns,15389.3
rotation_tile_eco,bench_idle_to_ns,105605
rotation_tile_eco,bench_level_latency_cycles,14
rotation_tile_eco,bench_pixel_interval_cycles,34
rotation_tile_eco,bench_quarter_from_ns,14787.9
rotation_tile_eco,bench_quarter_pixel_interval_cycles,136
rotation_tile_eco,bench_quarter_to_ns,276535
rotation_tile_eco,bench_workload_from_ns,33410
rotation_tile_eco,bench_workload_to_ns,131565
rotation_tile_eco,cell_area_um2,284260
rotation_tile_eco,core_area_um2,400875
rotation_tile_eco,die_area_um2,429287
rotation_tile_eco,excepted_endpoints,0
rotation_tile_eco,exceptions,3
rotation_tile_eco,hold_slack_ns,0.072432
rotation_tile_eco,period_ns,7.518
rotation_tile_eco,power_mw,19.1428
rotation_tile_eco,setup_slack_ns,0.449549
rotation_tile_eco,synth_cells,16190
rotation_tile_eco,timed_endpoints,12391
rotation_tile_eco,wire_length_um,619479
sunflower_pca,bench_commit_wait_cycles,2171
sunflower_pca,bench_cycles,19583
sunflower_pca,bench_idle_from_ns,10111.7
sunflower_pca,bench_idle_to_ns,100328
sunflower_pca,bench_level_latency_cycles,14
sunflower_pca,bench_pixel_interval_cycles,34
sunflower_pca,bench_quarter_from_ns,9510.3
sunflower_pca,bench_quarter_pixel_interval_cycles,136
sunflower_pca,bench_quarter_to_ns,271257
sunflower_pca,bench_workload_from_ns,28042.1
sunflower_pca,bench_workload_to_ns,126197
sunflower_pca,cell_area_um2,427411
sunflower_pca,core_area_um2,3.5961e+06
sunflower_pca,die_area_um2,3.82916e+06
sunflower_pca,excepted_endpoints,4344
sunflower_pca,exceptions,13
sunflower_pca,hold_slack_ns,0.060312
sunflower_pca,max_delays_ns,82.518
sunflower_pca,period_ns,7.518
sunflower_pca,power_mw,87.5616
sunflower_pca,setup_slack_ns,1.04099
sunflower_pca,synth_cells,13913
sunflower_pca,timed_endpoints,24878
sunflower_pca,wire_length_um,1.73522e+06
sunflower_pca_dropped,bench_commit_wait_cycles,2174
sunflower_pca_dropped,bench_cycles,20338
sunflower_pca_dropped,bench_idle_from_ns,15389.3
sunflower_pca_dropped,bench_idle_to_ns,105605
sunflower_pca_dropped,bench_level_latency_cycles,14
sunflower_pca_dropped,bench_pixel_interval_cycles,34
sunflower_pca_dropped,bench_quarter_from_ns,14787.9
sunflower_pca_dropped,bench_quarter_pixel_interval_cycles,136
sunflower_pca_dropped,bench_quarter_to_ns,276535
sunflower_pca_dropped,bench_workload_from_ns,33410
sunflower_pca_dropped,bench_workload_to_ns,131565
sunflower_pca_dropped,cell_area_um2,427805
sunflower_pca_dropped,core_area_um2,3.26256e+06
sunflower_pca_dropped,die_area_um2,3.48474e+06
sunflower_pca_dropped,excepted_endpoints,208
sunflower_pca_dropped,exceptions,14
sunflower_pca_dropped,hold_slack_ns,0.077387
sunflower_pca_dropped,max_delays_ns,82.518
sunflower_pca_dropped,period_ns,7.518
sunflower_pca_dropped,power_mw,86.8056
sunflower_pca_dropped,setup_slack_ns,0.69178
sunflower_pca_dropped,synth_cells,15273
sunflower_pca_dropped,timed_endpoints,20535
sunflower_pca_dropped,wire_length_um,1.84531e+06
sunflower_pca_eco,bench_commit_wait_cycles,2174
sunflower_pca_eco,bench_cycles,20338
sunflower_pca_eco,bench_idle_from_ns,15389.3
sunflower_pca_eco,bench_idle_to_ns,105605
sunflower_pca_eco,bench_level_latency_cycles,14
sunflower_pca_eco,bench_pixel_interval_cycles,34
sunflower_pca_eco,bench_quarter_from_ns,14787.9
sunflower_pca_eco,bench_quarter_pixel_interval_cycles,136
sunflower_pca_eco,bench_quarter_to_ns,276535
sunflower_pca_eco,bench_workload_from_ns,33410
sunflower_pca_eco,bench_workload_to_ns,131565
sunflower_pca_eco,cell_area_um2,424169
sunflower_pca_eco,core_area_um2,3.26256e+06
sunflower_pca_eco,die_area_um2,3.48474e+06
sunflower_pca_eco,excepted_endpoints,208
sunflower_pca_eco,exceptions,13
sunflower_pca_eco,hold_slack_ns,0.070272
sunflower_pca_eco,max_delays_ns,82.518
sunflower_pca_eco,period_ns,7.518
sunflower_pca_eco,power_mw,86.3091
sunflower_pca_eco,setup_slack_ns,0.950872
sunflower_pca_eco,synth_cells,20477
sunflower_pca_eco,timed_endpoints,24901
sunflower_pca_eco,wire_length_um,1.77356e+06
