name,figure,value
bfe_slice,bench_hit_latency_cycles,8
bfe_slice,bench_triangles_per_cycle,0.813
bfe_slice,cell_area_um2,8985.97
bfe_slice,core_area_um2,36011.5
bfe_slice,die_area_um2,36852.8
bfe_slice,excepted_endpoints,0
bfe_slice,exceptions,2
bfe_slice,hold_slack_ns,0.010288
bfe_slice,period_ns,1.176
bfe_slice,power_mw,70.6279
bfe_slice,setup_slack_ns,0.057971
bfe_slice,synth_cells,41429
bfe_slice,timed_endpoints,88668
bfe_slice,wire_length_um,680831
bfe_top,bench_hit_latency_cycles,8
bfe_top,bench_triangles_per_cycle,0.813
bfe_top,cell_area_um2,11923.5
bfe_top,core_area_um2,329179
bfe_top,die_area_um2,334290
bfe_top,excepted_endpoints,4396
bfe_top,exceptions,15
bfe_top,hold_slack_ns,0.009803
bfe_top,max_delays_ns,1.176
bfe_top,period_ns,1.176
bfe_top,power_mw,456.864
bfe_top,setup_slack_ns,0.052328
bfe_top,synth_cells,41618
bfe_top,timed_endpoints,105459
bfe_top,wire_length_um,2.41128e+06
