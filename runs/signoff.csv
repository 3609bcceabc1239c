name,figure,value
ssu,bench_dense_end_ns,3205
ssu,bench_dense_start_ns,705
ssu,bench_oneline_rate_pct,100
ssu,bench_probe_answer_cycles,4
ssu,bench_wrapper_cycles,6078
ssu,cell_area_um2,11197
ssu,core_area_um2,20366.7
ssu,die_area_um2,21692.9
ssu,excepted_endpoints,1066
ssu,exceptions,9
ssu,hold_slack_ns,0.007461
ssu,max_delays_ns,38.5
ssu,period_ns,1.25
ssu,power_mw,42.1574
ssu,setup_slack_ns,0.046739
ssu,synth_cells,66483
ssu,timed_endpoints,136135
ssu,wire_length_um,691203
