name,figure,value
clf,bench_frame_cycles,32
clf,bench_latency_cycles,13
clf,bench_stream_end_ns,253005
clf,bench_stream_start_ns,230801
clf,cell_area_um2,900008
clf,core_area_um2,2.31333e+06
clf,die_area_um2,2.35369e+06
clf,excepted_endpoints,13502
clf,exceptions,8
clf,hold_slack_ns,0.031019
clf,max_delays_ns,7.142
clf,period_ns,7.142
clf,power_mw,34.1186
clf,setup_slack_ns,0.138716
clf,synth_cells,46778
clf,timed_endpoints,45633
clf,wire_length_um,3.01013e+06
clf150,bench_frame_cycles,32
clf150,bench_latency_cycles,13
clf150,bench_stream_end_ns,236143
clf150,bench_stream_start_ns,215418
clf150,cell_area_um2,900697
clf150,core_area_um2,2.31333e+06
clf150,die_area_um2,2.35369e+06
clf150,excepted_endpoints,13480
clf150,exceptions,8
clf150,hold_slack_ns,0.040396
clf150,max_delays_ns,6.666
clf150,period_ns,6.666
clf150,power_mw,36.4839
clf150,setup_slack_ns,0.080018
clf150,synth_cells,46778
clf150,timed_endpoints,45601
clf150,wire_length_um,3.00564e+06
clf150_revb,bench_frame_cycles,32
clf150_revb,bench_latency_cycles,13
clf150_revb,bench_stream_end_ns,236143
clf150_revb,bench_stream_start_ns,215418
clf150_revb,cell_area_um2,901588
clf150_revb,core_area_um2,2.31333e+06
clf150_revb,die_area_um2,2.35369e+06
clf150_revb,eco_cells,37
clf150_revb,excepted_endpoints,13496
clf150_revb,exceptions,8
clf150_revb,hold_slack_ns,0.040401
clf150_revb,max_delays_ns,6.666
clf150_revb,period_ns,6.666
clf150_revb,power_mw,36.385
clf150_revb,setup_slack_ns,0.082414
clf150_revb,synth_cells,46651
clf150_revb,timed_endpoints,45649
clf150_revb,wire_length_um,3.01264e+06
clf_revb,bench_frame_cycles,32
clf_revb,bench_latency_cycles,13
clf_revb,bench_stream_end_ns,253005
clf_revb,bench_stream_start_ns,230801
clf_revb,cell_area_um2,900922
clf_revb,core_area_um2,2.31333e+06
clf_revb,die_area_um2,2.35369e+06
clf_revb,eco_cells,39
clf_revb,excepted_endpoints,13518
clf_revb,exceptions,8
clf_revb,hold_slack_ns,0.036564
clf_revb,max_delays_ns,7.142
clf_revb,period_ns,7.142
clf_revb,power_mw,34.0255
clf_revb,setup_slack_ns,0.136757
clf_revb,synth_cells,46651
clf_revb,timed_endpoints,45681
clf_revb,wire_length_um,3.01744e+06
