name,figure,value
agg_engine,bench_flits_per_cycle,1
agg_engine,bench_latency_cycles,11
agg_engine,cell_area_um2,3148.77
agg_engine,core_area_um2,84701.6
agg_engine,die_area_um2,87697.9
agg_engine,excepted_endpoints,192
agg_engine,exceptions,10
agg_engine,hold_slack_ns,0.004441
agg_engine,max_delays_ns,1.25
agg_engine,period_ns,1.25
agg_engine,power_mw,455.118
agg_engine,setup_slack_ns,0.218719
agg_engine,synth_cells,13224
agg_engine,timed_endpoints,20428
agg_engine,wire_length_um,158891
agg_slice,bench_latency_cycles,6
agg_slice,cell_area_um2,982.721
agg_slice,core_area_um2,6154.16
agg_slice,die_area_um2,6910.92
agg_slice,excepted_endpoints,0
agg_slice,exceptions,2
agg_slice,hold_slack_ns,0.006954
agg_slice,period_ns,1.25
agg_slice,power_mw,56.0124
agg_slice,setup_slack_ns,0.076113
agg_slice,synth_cells,5696
agg_slice,timed_endpoints,6034
agg_slice,wire_length_um,72128.7
