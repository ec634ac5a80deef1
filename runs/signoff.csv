name,figure,value
clf,bench_frame_cycles,32
clf,bench_latency_cycles,13
clf,bench_stream_end_ns,253005
clf,bench_stream_start_ns,230801
clf,cell_area_um2,882067
clf,core_area_um2,2.31333e+06
clf,die_area_um2,2.35369e+06
clf,excepted_endpoints,13462
clf,exceptions,8
clf,hold_slack_ns,0.022851
clf,max_delays_ns,7.142
clf,period_ns,7.142
clf,power_mw,32.107
clf,setup_slack_ns,0.16037
clf,synth_cells,46789
clf,timed_endpoints,45170
clf,wire_length_um,2.99285e+06
