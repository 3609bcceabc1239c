name,figure,value
ssu,bench_dense_end_ns,3205
ssu,bench_dense_start_ns,705
ssu,bench_oneline_rate_pct,100
ssu,bench_probe_answer_cycles,4
ssu,bench_wrapper_cycles,6078
ssu,cell_area_um2,11374.3
ssu,core_area_um2,20361.2
ssu,die_area_um2,21723.6
ssu,die_aspect,2
ssu,excepted_endpoints,1086
ssu,exceptions,8
ssu,hold_slack_ns,0.005721
ssu,max_delays_ns,11.25
ssu,period_ns,1.25
ssu,power_mw,42.4599
ssu,setup_slack_ns,0.048798
ssu,synth_cells,66382
ssu,timed_endpoints,135990
ssu,wire_length_um,703494
ssu_eco,bench_dense_end_ns,3205
ssu_eco,bench_dense_start_ns,705
ssu_eco,bench_oneline_rate_pct,100
ssu_eco,bench_probe_answer_cycles,4
ssu_eco,bench_wrapper_cycles,6078
ssu_eco,cell_area_um2,11493.8
ssu_eco,core_area_um2,20361.2
ssu_eco,die_area_um2,21723.6
ssu_eco,die_aspect,2
ssu_eco,excepted_endpoints,1086
ssu_eco,exceptions,8
ssu_eco,hold_slack_ns,0.009445
ssu_eco,max_delays_ns,11.25
ssu_eco,period_ns,1.25
ssu_eco,power_mw,42.4431
ssu_eco,setup_slack_ns,0.056506
ssu_eco,synth_cells,66288
ssu_eco,timed_endpoints,136150
ssu_eco,wire_length_um,706760
