name,figure,value
clf,bench_frame_cycles,32
clf,bench_latency_cycles,13
clf,bench_stream_end_ns,253005
clf,bench_stream_start_ns,230801
clf,cell_area_um2,900538
clf,core_area_um2,2.31333e+06
clf,die_area_um2,2.35369e+06
clf,excepted_endpoints,13488
clf,exceptions,8
clf,hold_slack_ns,0.02598
clf,max_delays_ns,7.142
clf,period_ns,7.142
clf,power_mw,34.1816
clf,setup_slack_ns,0.173368
clf,synth_cells,46778
clf,timed_endpoints,45677
clf,wire_length_um,3.01622e+06
clf_revb,bench_frame_cycles,32
clf_revb,bench_latency_cycles,13
clf_revb,bench_stream_end_ns,253005
clf_revb,bench_stream_start_ns,230801
clf_revb,cell_area_um2,901437
clf_revb,core_area_um2,2.31333e+06
clf_revb,die_area_um2,2.35369e+06
clf_revb,eco_cells,38
clf_revb,excepted_endpoints,13504
clf_revb,exceptions,8
clf_revb,hold_slack_ns,0.027596
clf_revb,max_delays_ns,7.142
clf_revb,period_ns,7.142
clf_revb,power_mw,34.0862
clf_revb,setup_slack_ns,0.17381
clf_revb,synth_cells,46651
clf_revb,timed_endpoints,45725
clf_revb,wire_length_um,3.023e+06
