name,figure,value
agg_engine,bench_flits_per_cycle,1
agg_engine,bench_latency_cycles,11
agg_engine,cell_area_um2,3052.03
agg_engine,core_area_um2,84701.6
agg_engine,die_area_um2,87697.9
agg_engine,excepted_endpoints,192
agg_engine,exceptions,10
agg_engine,hold_slack_ns,0.003247
agg_engine,max_delays_ns,1.111
agg_engine,period_ns,1.111
agg_engine,power_mw,510.214
agg_engine,setup_slack_ns,0.121459
agg_engine,synth_cells,13237
agg_engine,timed_endpoints,20428
agg_engine,wire_length_um,151175
agg_engine48,bench_flits_per_cycle,1
agg_engine48,bench_latency_cycles,11
agg_engine48,cell_area_um2,3536.7
agg_engine48,core_area_um2,109163
agg_engine48,die_area_um2,112359
agg_engine48,excepted_endpoints,192
agg_engine48,exceptions,10
agg_engine48,hold_slack_ns,0.00753
agg_engine48,max_delays_ns,1.111
agg_engine48,period_ns,1.111
agg_engine48,power_mw,743.992
agg_engine48,setup_slack_ns,0.128174
agg_engine48,synth_cells,15429
agg_engine48,timed_endpoints,22708
agg_engine48,wire_length_um,167676
agg_slice,bench_latency_cycles,6
agg_slice,cell_area_um2,985.55
agg_slice,core_area_um2,6154.16
agg_slice,die_area_um2,6910.92
agg_slice,excepted_endpoints,0
agg_slice,exceptions,2
agg_slice,hold_slack_ns,0.003575
agg_slice,period_ns,1.111
agg_slice,power_mw,62.7966
agg_slice,setup_slack_ns,0.067011
agg_slice,synth_cells,5732
agg_slice,timed_endpoints,6034
agg_slice,wire_length_um,72396.1
agg_slice48,bench_latency_cycles,6
agg_slice48,cell_area_um2,1037.89
agg_slice48,core_area_um2,8450.57
agg_slice48,die_area_um2,9407.02
agg_slice48,excepted_endpoints,0
agg_slice48,exceptions,2
agg_slice48,hold_slack_ns,0.00414
agg_slice48,period_ns,1.111
agg_slice48,power_mw,91.9642
agg_slice48,setup_slack_ns,0.038527
agg_slice48,synth_cells,5855
agg_slice48,timed_endpoints,6702
agg_slice48,wire_length_um,112761
