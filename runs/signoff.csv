name,figure,value
ssu,bench_dense_end_ns,3205
ssu,bench_dense_start_ns,705
ssu,bench_oneline_rate_pct,100
ssu,bench_probe_answer_cycles,4
ssu,bench_wrapper_cycles,6078
ssu,cell_area_um2,11493.8
ssu,core_area_um2,20361.2
ssu,die_area_um2,21723.6
ssu,die_aspect,2
ssu,excepted_endpoints,1086
ssu,exceptions,8
ssu,hold_slack_ns,0.008131
ssu,max_delays_ns,11.25
ssu,period_ns,1.25
ssu,power_mw,42.4431
ssu,setup_slack_ns,0.056506
ssu,synth_cells,66464
ssu,timed_endpoints,136150
ssu,wire_length_um,706724
