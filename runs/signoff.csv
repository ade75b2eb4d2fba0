name,figure,value
ete_slice,bench_latency_cycles,14
ete_slice,bench_slice_mpps,23.002
ete_slice,bench_workload_from_ns,12458
ete_slice,bench_workload_to_ns,31458.8
ete_slice,cell_area_um2,548308
ete_slice,core_area_um2,1.28298e+06
ete_slice,die_area_um2,1.33206e+06
ete_slice,excepted_endpoints,0
ete_slice,exceptions,4
ete_slice,hold_slack_ns,0.009974
ete_slice,period_ns,8.695
ete_slice,power_mw,24.664
ete_slice,setup_slack_ns,-1.44063
ete_slice,synth_cells,15988
ete_slice,timed_endpoints,21737
ete_slice,wire_length_um,2.13756e+06
