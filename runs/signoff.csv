name,figure,value
pdet,bench_after_ltf_alone,71
pdet,bench_cycles,12951
pdet,bench_false_det,0
pdet,bench_false_ltf,0
pdet,bench_false_ltf_window,0
pdet,bench_grant_latency_cycles,3
pdet,bench_replay_samples_per_kcycle,2000
pdet,bench_tone_ltf_alone,0
pdet,bench_weak_ltf_alone,52
pdet,bench_wifi_detect_latency_cycles,12
pdet,cell_area_um2,2.26678e+06
pdet,core_area_um2,4.26715e+06
pdet,die_area_um2,4.35905e+06
pdet,excepted_endpoints,11058
pdet,exceptions,4
pdet,hold_slack_ns,0.070747
pdet,max_delays_ns,6.25
pdet,period_ns,6.25
pdet,power_mw,186.824
pdet,setup_slack_ns,0.078444
pdet,synth_cells,109530
pdet,timed_endpoints,77452
pdet,wire_length_um,5.41829e+06
pdet_eco,bench_cycles,12951
pdet_eco,bench_false_det,0
pdet_eco,bench_false_ltf,0
pdet_eco,bench_false_ltf_window,0
pdet_eco,bench_grant_latency_cycles,3
pdet_eco,bench_replay_samples_per_kcycle,2000
pdet_eco,bench_weak_ltf_alone,52
pdet_eco,bench_wifi_detect_latency_cycles,12
pdet_eco,cell_area_um2,2.27407e+06
pdet_eco,core_area_um2,4.86078e+06
pdet_eco,die_area_um2,4.95883e+06
pdet_eco,excepted_endpoints,11058
pdet_eco,exceptions,4
pdet_eco,hold_slack_ns,0.08431
pdet_eco,max_delays_ns,6.25
pdet_eco,period_ns,6.25
pdet_eco,power_mw,187.997
pdet_eco,setup_slack_ns,0.241929
pdet_eco,synth_cells,109469
pdet_eco,timed_endpoints,77608
pdet_eco,wire_length_um,5.72648e+06
