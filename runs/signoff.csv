name,figure,value
charleston,bench_drive_latency_cycles,18
charleston,bench_drive_per_kcycle,1000
charleston,bench_idle_end_ns,3893
charleston,bench_idle_start_ns,1168
charleston,bench_load_end_ns,12938
charleston,bench_load_start_ns,1044
charleston,bench_update_cycles,9504
