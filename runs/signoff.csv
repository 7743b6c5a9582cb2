name,figure,value
pdet,bench_cycles,12951
pdet,bench_grant_latency_cycles,3
pdet,bench_replay_samples_per_kcycle,2000
pdet,bench_wifi_detect_latency_cycles,12
pdet,cell_area_um2,2.20429e+06
pdet,core_area_um2,4.86078e+06
pdet,die_area_um2,4.95883e+06
pdet,excepted_endpoints,11004
pdet,exceptions,4
pdet,hold_slack_ns,0.069316
pdet,max_delays_ns,6.25
pdet,period_ns,6.25
pdet,power_mw,220.346
pdet,setup_slack_ns,0.005929
pdet,synth_cells,106734
pdet,timed_endpoints,76598
pdet,wire_length_um,6.3394e+06
