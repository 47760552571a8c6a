name,figure,value
agg_slice,bench_latency_cycles,6
agg_slice,cell_area_um2,999.401
agg_slice,core_area_um2,5676.17
agg_slice,die_area_um2,6400.28
agg_slice,excepted_endpoints,0
agg_slice,exceptions,2
agg_slice,hold_slack_ns,0.010265
agg_slice,period_ns,1.25
agg_slice,power_mw,56.1145
agg_slice,setup_slack_ns,0.054181
agg_slice,synth_cells,5696
agg_slice,timed_endpoints,6034
agg_slice,wire_length_um,70529.5
