name,figure,value
timpani_qlm,bench_cycles,26175
timpani_qlm,bench_dequeue_latency_lclk,12
timpani_qlm,bench_dequeue_rate,0.894
timpani_qlm,bench_dequeue_rate_backlog64,1
timpani_qlm,bench_dequeue_rate_balanced,1
timpani_qlm,bench_dequeue_rate_hot8,0.894
timpani_qlm,bench_dequeue_rate_one_backlogged,0.1783
timpani_qlm,bench_dequeue_rate_six,0.9533
timpani_qlm,bench_dequeue_rate_uniform,1
timpani_qlm,bench_enqueue_rate,1
timpani_qlm,bench_exhaust_enqueue_rate,0.926
timpani_qlm,bench_restart_resume_mclk,24
timpani_qlm,cell_area_um2,1.10903e+06
timpani_qlm,core_area_um2,5.60918e+06
timpani_qlm,die_area_um2,5.65902e+06
timpani_qlm,excepted_endpoints,1488
timpani_qlm,exceptions,18
timpani_qlm,hold_slack_ns,-2.17824
timpani_qlm,max_delays_ns,34.8
timpani_qlm,period_ns,12
timpani_qlm,power_mw,173.314
timpani_qlm,setup_slack_ns,-22.7958
timpani_qlm,synth_cells,79071
timpani_qlm,timed_endpoints,84416
timpani_qlm,wire_length_um,1.04555e+07
