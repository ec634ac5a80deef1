name,figure,value
clf,bench_frame_cycles,32
clf,bench_latency_cycles,13
clf,bench_stream_end_ns,253005
clf,bench_stream_start_ns,230801
clf,cell_area_um2,910197
clf,core_area_um2,2.31333e+06
clf,die_area_um2,2.35369e+06
clf,excepted_endpoints,13562
clf,exceptions,7
clf,hold_slack_ns,0.040696
clf,max_delays_ns,7.142
clf,period_ns,7.142
clf,power_mw,34.2581
clf,setup_slack_ns,0.164255
clf,synth_cells,46682
clf,timed_endpoints,54412
clf,wire_length_um,3.0038e+06
clf150,bench_frame_cycles,32
clf150,bench_latency_cycles,13
clf150,bench_stream_end_ns,236143
clf150,bench_stream_start_ns,215418
clf150,cell_area_um2,911613
clf150,core_area_um2,2.31333e+06
clf150,die_area_um2,2.35369e+06
clf150,excepted_endpoints,13560
clf150,exceptions,7
clf150,hold_slack_ns,0.042467
clf150,max_delays_ns,6.666
clf150,period_ns,6.666
clf150,power_mw,36.6992
clf150,setup_slack_ns,0.008706
clf150,synth_cells,46682
clf150,timed_endpoints,54423
clf150,wire_length_um,3.01e+06
clf150_revb,bench_frame_cycles,32
clf150_revb,bench_latency_cycles,13
clf150_revb,bench_stream_end_ns,236143
clf150_revb,bench_stream_start_ns,215418
clf150_revb,cell_area_um2,912527
clf150_revb,core_area_um2,2.31333e+06
clf150_revb,die_area_um2,2.35369e+06
clf150_revb,eco_cells,39
clf150_revb,excepted_endpoints,13576
clf150_revb,exceptions,7
clf150_revb,hold_slack_ns,0.042478
clf150_revb,max_delays_ns,6.666
clf150_revb,period_ns,6.666
clf150_revb,power_mw,36.599
clf150_revb,setup_slack_ns,0.008679
clf150_revb,synth_cells,46598
clf150_revb,timed_endpoints,54479
clf150_revb,wire_length_um,3.01693e+06
clf_revb,bench_frame_cycles,32
clf_revb,bench_latency_cycles,13
clf_revb,bench_stream_end_ns,253005
clf_revb,bench_stream_start_ns,230801
clf_revb,cell_area_um2,911097
clf_revb,core_area_um2,2.31333e+06
clf_revb,die_area_um2,2.35369e+06
clf_revb,eco_cells,38
clf_revb,excepted_endpoints,13578
clf_revb,exceptions,7
clf_revb,hold_slack_ns,0.040678
clf_revb,max_delays_ns,7.142
clf_revb,period_ns,7.142
clf_revb,power_mw,34.1675
clf_revb,setup_slack_ns,0.164132
clf_revb,synth_cells,46598
clf_revb,timed_endpoints,54468
clf_revb,wire_length_um,3.01086e+06
