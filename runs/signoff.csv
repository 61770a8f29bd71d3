name,figure,value
timpani_qlm,bench_cycles,95765
timpani_qlm,bench_dequeue_latency_lclk,12
timpani_qlm,bench_dequeue_rate,0.869
timpani_qlm,bench_dequeue_rate_backlog64,1
timpani_qlm,bench_dequeue_rate_balanced,1
timpani_qlm,bench_dequeue_rate_dequeue_only,1
timpani_qlm,bench_dequeue_rate_eight,1
timpani_qlm,bench_dequeue_rate_hot8,0.869
timpani_qlm,bench_dequeue_rate_one_backlogged,0.1767
timpani_qlm,bench_dequeue_rate_six,1
timpani_qlm,bench_dequeue_rate_sixteen,1
timpani_qlm,bench_dequeue_rate_uniform,1
timpani_qlm,bench_enqueue_rate,1
timpani_qlm,bench_enqueue_rate_uniform_backlog,1
timpani_qlm,bench_exhaust_enqueue_rate,0.928
timpani_qlm,bench_restart_resume_mclk,16
timpani_qlm,cell_area_um2,1.23567e+06
timpani_qlm,core_area_um2,5.60918e+06
timpani_qlm,die_area_um2,5.65902e+06
timpani_qlm,excepted_endpoints,1620
timpani_qlm,exceptions,18
timpani_qlm,hold_slack_ns,-1.11391
timpani_qlm,max_delays_ns,34.8
timpani_qlm,period_ns,12
timpani_qlm,power_mw,205.423
timpani_qlm,setup_slack_ns,-10.967
timpani_qlm,synth_cells,89240
timpani_qlm,timed_endpoints,92632
timpani_qlm,wire_length_um,1.09971e+07
