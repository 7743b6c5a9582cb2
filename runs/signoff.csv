name,figure,value
pdet,bench_cycles,12951
pdet,bench_false_det,0
pdet,bench_false_ltf,0
pdet,bench_grant_latency_cycles,3
pdet,bench_replay_samples_per_kcycle,2000
pdet,bench_wifi_detect_latency_cycles,12
pdet,cell_area_um2,2.20361e+06
pdet,core_area_um2,4.86078e+06
pdet,die_area_um2,4.95883e+06
pdet,excepted_endpoints,11032
pdet,exceptions,4
pdet,hold_slack_ns,0.107423
pdet,max_delays_ns,6.25
pdet,period_ns,6.25
pdet,power_mw,216.616
pdet,setup_slack_ns,0.24941
pdet,synth_cells,106969
pdet,timed_endpoints,76660
pdet,wire_length_um,5.55668e+06
