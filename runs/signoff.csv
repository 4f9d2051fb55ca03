name,figure,value
charleston,bench_drive_latency_cycles,18
charleston,bench_drive_per_kcycle,1000
charleston,bench_idle_end_ns,3893
charleston,bench_idle_start_ns,1168
charleston,bench_load_end_ns,12938
charleston,bench_load_start_ns,1044
charleston,bench_update_cycles,9872
charleston,cell_area_um2,17694.1
charleston,core_area_um2,41403.6
charleston,die_area_um2,42305.8
charleston,excepted_endpoints,168
charleston,exceptions,26
charleston,hold_slack_ns,0.009931
charleston,max_delays_ns,2.66667
charleston,period_ns,0.888889
charleston,power_mw,74.0506
charleston,setup_slack_ns,0.017477
charleston,synth_cells,98546
charleston,timed_endpoints,130772
charleston,wire_length_um,765117
charleston_compact,bench_drive_latency_cycles,18
charleston_compact,bench_drive_per_kcycle,1000
charleston_compact,bench_idle_end_ns,3893
charleston_compact,bench_idle_start_ns,1168
charleston_compact,bench_load_end_ns,12938
charleston_compact,bench_load_start_ns,1044
charleston_compact,bench_update_cycles,9872
charleston_compact,cell_area_um2,17669.8
charleston_compact,core_area_um2,34210.4
charleston_compact,die_area_um2,35030.9
charleston_compact,excepted_endpoints,168
charleston_compact,exceptions,26
charleston_compact,hold_slack_ns,0.005721
charleston_compact,max_delays_ns,2.66667
charleston_compact,period_ns,0.888889
charleston_compact,power_mw,74.5656
charleston_compact,setup_slack_ns,0.029673
charleston_compact,synth_cells,99166
charleston_compact,timed_endpoints,131078
charleston_compact,wire_length_um,783137
charleston_g1228,bench_drive_latency_cycles,18
charleston_g1228,bench_drive_per_kcycle,1000
charleston_g1228,bench_idle_end_ns,3567
charleston_g1228,bench_idle_start_ns,1072
charleston_g1228,bench_load_end_ns,11849
charleston_g1228,bench_load_start_ns,959
charleston_g1228,bench_update_cycles,9872
charleston_g1228,cell_area_um2,17891.8
charleston_g1228,core_area_um2,41403.6
charleston_g1228,die_area_um2,42305.8
charleston_g1228,excepted_endpoints,168
charleston_g1228,exceptions,26
charleston_g1228,hold_slack_ns,0.011254
charleston_g1228,max_delays_ns,2.44141
charleston_g1228,period_ns,0.813802
charleston_g1228,power_mw,81.9017
charleston_g1228,setup_slack_ns,0.024586
charleston_g1228,synth_cells,100229
charleston_g1228,timed_endpoints,131042
charleston_g1228,wire_length_um,784226
charleston_mute,bench_drive_latency_cycles,18
charleston_mute,bench_drive_per_kcycle,1000
charleston_mute,bench_idle_end_ns,3893
charleston_mute,bench_idle_start_ns,1168
charleston_mute,bench_load_end_ns,12938
charleston_mute,bench_load_start_ns,1044
charleston_mute,bench_update_cycles,9872
charleston_mute,cell_area_um2,17838.5
charleston_mute,core_area_um2,41403.6
charleston_mute,die_area_um2,42305.8
charleston_mute,excepted_endpoints,168
charleston_mute,exceptions,26
charleston_mute,hold_slack_ns,0.00724
charleston_mute,max_delays_ns,2.66667
charleston_mute,period_ns,0.888889
charleston_mute,power_mw,74.4325
charleston_mute,setup_slack_ns,0.031855
charleston_mute,synth_cells,99166
charleston_mute,timed_endpoints,131078
charleston_mute,wire_length_um,783288
