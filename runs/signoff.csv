name,figure,value
ete_slice,bench_latency_cycles,14
ete_slice,bench_slice_mpps,23.002
ete_slice,bench_workload_from_ns,12458
ete_slice,bench_workload_to_ns,31458.8
ete_slice,cell_area_um2,520508
ete_slice,core_area_um2,1.4625e+06
ete_slice,die_area_um2,1.51599e+06
ete_slice,excepted_endpoints,0
ete_slice,exceptions,4
ete_slice,hold_slack_ns,0.036543
ete_slice,period_ns,8.695
ete_slice,power_mw,19.8368
ete_slice,setup_slack_ns,0.331064
ete_slice,synth_cells,16410
ete_slice,timed_endpoints,22180
ete_slice,wire_length_um,2.11466e+06
ete_top,aspect_ratio,4.38986
ete_top,bench_latency_cycles,14
ete_top,bench_slice_mpps,23.002
ete_top,bench_workload_from_ns,12458
ete_top,bench_workload_to_ns,31458.8
ete_top,cell_area_um2,463205
ete_top,core_area_um2,9.42545e+06
ete_top,die_area_um2,9.61556e+06
ete_top,excepted_endpoints,348
ete_top,exceptions,10
ete_top,hold_slack_ns,0.04309
ete_top,max_delays_ns,12.695
ete_top,period_ns,8.695
ete_top,power_mw,95.76
ete_top,setup_slack_ns,0.234775
ete_top,synth_cells,17899
ete_top,timed_endpoints,21888
ete_top,wire_length_um,3.26984e+06
