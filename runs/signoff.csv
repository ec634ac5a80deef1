name,figure,value
clf,bench_frame_cycles,32
clf,bench_latency_cycles,13
clf,bench_stream_end_ns,253005
clf,bench_stream_start_ns,230801
clf,cell_area_um2,899238
clf,core_area_um2,2.31333e+06
clf,die_area_um2,2.35369e+06
clf,excepted_endpoints,13556
clf,exceptions,7
clf,hold_slack_ns,0.041804
clf,max_delays_ns,7.142
clf,period_ns,7.142
clf,power_mw,34.2381
clf,setup_slack_ns,0.003279
clf,synth_cells,46682
clf,timed_endpoints,54409
clf,wire_length_um,2.99431e+06
clf150,bench_frame_cycles,32
clf150,bench_latency_cycles,13
clf150,bench_stream_end_ns,236143
clf150,bench_stream_start_ns,215418
clf150,cell_area_um2,900421
clf150,core_area_um2,2.31333e+06
clf150,die_area_um2,2.35369e+06
clf150,excepted_endpoints,13558
clf150,exceptions,7
clf150,hold_slack_ns,0.035658
clf150,max_delays_ns,6.666
clf150,period_ns,6.666
clf150,power_mw,36.6621
clf150,setup_slack_ns,0.022891
clf150,synth_cells,46682
clf150,timed_endpoints,54422
clf150,wire_length_um,3.00221e+06
clf150_revb,bench_frame_cycles,32
clf150_revb,bench_latency_cycles,13
clf150_revb,bench_stream_end_ns,236143
clf150_revb,bench_stream_start_ns,215418
clf150_revb,cell_area_um2,901321
clf150_revb,core_area_um2,2.31333e+06
clf150_revb,die_area_um2,2.35369e+06
clf150_revb,eco_cells,38
clf150_revb,excepted_endpoints,13574
clf150_revb,exceptions,7
clf150_revb,hold_slack_ns,0.035669
clf150_revb,max_delays_ns,6.666
clf150_revb,period_ns,6.666
clf150_revb,power_mw,36.5615
clf150_revb,setup_slack_ns,0.022884
clf150_revb,synth_cells,46598
clf150_revb,timed_endpoints,54478
clf150_revb,wire_length_um,3.00907e+06
clf_revb,bench_frame_cycles,32
clf_revb,bench_latency_cycles,13
clf_revb,bench_stream_end_ns,253005
clf_revb,bench_stream_start_ns,230801
clf_revb,cell_area_um2,900144
clf_revb,core_area_um2,2.31333e+06
clf_revb,die_area_um2,2.35369e+06
clf_revb,eco_cells,38
clf_revb,excepted_endpoints,13572
clf_revb,exceptions,7
clf_revb,hold_slack_ns,0.041785
clf_revb,max_delays_ns,7.142
clf_revb,period_ns,7.142
clf_revb,power_mw,34.1483
clf_revb,setup_slack_ns,0.003178
clf_revb,synth_cells,46598
clf_revb,timed_endpoints,54465
clf_revb,wire_length_um,3.00127e+06
