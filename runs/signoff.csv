name,figure,value
pme_slice,bench_latency_cycles,14
pme_slice,bench_payload_gbps,68.016
pme_slice,cell_area_um2,5341.24
pme_slice,core_area_um2,49309.8
pme_slice,die_area_um2,49590
pme_slice,excepted_endpoints,8
pme_slice,exceptions,2
pme_slice,hold_slack_ns,0.009819
pme_slice,period_ns,0.941
pme_slice,power_mw,111.239
pme_slice,setup_slack_ns,0.016022
pme_slice,synth_cells,28570
pme_slice,timed_endpoints,26481
pme_slice,wire_length_um,874624
pme_slice_eco,bench_latency_cycles,14
pme_slice_eco,bench_payload_gbps,68.016
pme_slice_eco,cell_area_um2,5367.42
pme_slice_eco,core_area_um2,49309.8
pme_slice_eco,die_area_um2,49590
pme_slice_eco,excepted_endpoints,8
pme_slice_eco,exceptions,2
pme_slice_eco,hold_slack_ns,0.009937
pme_slice_eco,period_ns,0.941
pme_slice_eco,power_mw,111.368
pme_slice_eco,setup_slack_ns,0.008469
pme_slice_eco,synth_cells,28570
pme_slice_eco,timed_endpoints,26481
pme_slice_eco,wire_length_um,875236
pme_top,bench_latency_cycles,14
pme_top,bench_payload_gbps,68.016
pme_top,cell_area_um2,4042.95
pme_top,core_area_um2,518322
pme_top,die_area_um2,521529
pme_top,excepted_endpoints,72
pme_top,exceptions,3
pme_top,hold_slack_ns,0.008767
pme_top,max_delays_ns,1.882
pme_top,period_ns,0.941
pme_top,power_mw,899.408
pme_top,setup_slack_ns,0.021734
pme_top,synth_cells,13064
pme_top,timed_endpoints,22987
pme_top,wire_length_um,1.00129e+06
pme_top_eco,bench_latency_cycles,14
pme_top_eco,bench_payload_gbps,68.016
pme_top_eco,cell_area_um2,4057.41
pme_top_eco,core_area_um2,518322
pme_top_eco,die_area_um2,521529
pme_top_eco,excepted_endpoints,72
pme_top_eco,exceptions,3
pme_top_eco,hold_slack_ns,0.006991
pme_top_eco,max_delays_ns,1.882
pme_top_eco,period_ns,0.941
pme_top_eco,power_mw,900.813
pme_top_eco,setup_slack_ns,0.006168
pme_top_eco,synth_cells,13064
pme_top_eco,timed_endpoints,22987
pme_top_eco,wire_length_um,1.00131e+06
