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
rotation_tile,cell_area_um2,460096
rotation_tile,core_area_um2,669383
rotation_tile,die_area_um2,705600
rotation_tile,excepted_endpoints,0
rotation_tile,exceptions,4
rotation_tile,hold_slack_ns,0.093949
rotation_tile,period_ns,7.518
rotation_tile,power_mw,35.0248
rotation_tile,setup_slack_ns,0.430996
rotation_tile,synth_cells,26121
rotation_tile,timed_endpoints,13950
rotation_tile,wire_length_um,1.14087e+06
sunflower_pca,bench_cycles,11591
sunflower_pca,bench_idle_from_ns,15389.3
sunflower_pca,bench_idle_to_ns,105605
sunflower_pca,bench_level_latency_cycles,13
sunflower_pca,bench_pixel_interval_cycles,17
sunflower_pca,bench_quarter_from_ns,14787.9
sunflower_pca,bench_quarter_pixel_interval_cycles,68
sunflower_pca,bench_quarter_to_ns,145661
sunflower_pca,bench_workload_from_ns,24982.3
sunflower_pca,bench_workload_to_ns,74059.8
sunflower_pca,cell_area_um2,477356
sunflower_pca,core_area_um2,4.54778e+06
sunflower_pca,die_area_um2,4.80948e+06
sunflower_pca,excepted_endpoints,208
sunflower_pca,exceptions,14
sunflower_pca,hold_slack_ns,0.033338
sunflower_pca,max_delays_ns,82.518
sunflower_pca,period_ns,7.518
sunflower_pca,power_mw,156.104
sunflower_pca,setup_slack_ns,0.206279
sunflower_pca,synth_cells,17658
sunflower_pca,timed_endpoints,21607
sunflower_pca,wire_length_um,1.93312e+06
