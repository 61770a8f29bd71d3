name,figure,value
timpani_qlm,bench_cycles,25017
timpani_qlm,bench_dequeue_latency_lclk,12
timpani_qlm,bench_dequeue_rate,0.819
timpani_qlm,bench_dequeue_rate_backlog64,1
timpani_qlm,bench_dequeue_rate_balanced,1
timpani_qlm,bench_dequeue_rate_hot8,0.819
timpani_qlm,bench_dequeue_rate_one_backlogged,0.1783
timpani_qlm,bench_dequeue_rate_uniform,1
timpani_qlm,bench_enqueue_rate,1
timpani_qlm,bench_exhaust_enqueue_rate,0.926
timpani_qlm,bench_restart_resume_mclk,24
timpani_qlm,cell_area_um2,1.13002e+06
timpani_qlm,core_area_um2,5.607e+06
timpani_qlm,die_area_um2,5.65683e+06
timpani_qlm,excepted_endpoints,1488
timpani_qlm,exceptions,18
timpani_qlm,hold_slack_ns,-3.44963
timpani_qlm,max_delays_ns,34.8
timpani_qlm,period_ns,12
timpani_qlm,power_mw,174.454
timpani_qlm,setup_slack_ns,-19.1893
timpani_qlm,synth_cells,78393
timpani_qlm,timed_endpoints,84416
timpani_qlm,wire_length_um,1.03983e+07
