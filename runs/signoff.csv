name,figure,value
mcs_collector,bench_copies_per_cycle,4
mcs_collector,bench_grant_to_copy_cycles,7
mcs_collector,bench_sustained_copies_per_cycle,1.001
mcs_collector,bench_traffic_end_ns,4325.1
mcs_collector,bench_traffic_start_ns,598.8
mcs_collector,cell_area_um2,5026.02
mcs_collector,core_area_um2,10092.6
mcs_collector,die_area_um2,10934.3
mcs_collector,excepted_endpoints,0
mcs_collector,exceptions,1
mcs_collector,hold_slack_ns,0.009594
mcs_collector,period_ns,1.111
mcs_collector,power_mw,7.08421
mcs_collector,setup_slack_ns,0.048514
mcs_collector,synth_cells,37642
mcs_collector,timed_endpoints,16470
mcs_collector,wire_length_um,301138
mcs_slice,bench_copies_per_cycle,4
mcs_slice,bench_grant_to_copy_cycles,7
mcs_slice,bench_sustained_copies_per_cycle,1.001
mcs_slice,bench_traffic_end_ns,4325.1
mcs_slice,bench_traffic_start_ns,598.8
mcs_slice,cell_area_um2,4517.69
mcs_slice,core_area_um2,10295.1
mcs_slice,die_area_um2,10749.5
mcs_slice,excepted_endpoints,0
mcs_slice,exceptions,1
mcs_slice,hold_slack_ns,0.008935
mcs_slice,period_ns,1.111
mcs_slice,power_mw,26.0836
mcs_slice,setup_slack_ns,0.03738
mcs_slice,synth_cells,23746
mcs_slice,timed_endpoints,25982
mcs_slice,wire_length_um,155212
mcs_slice_eco,bench_copies_per_cycle,4
mcs_slice_eco,bench_grant_to_copy_cycles,7
mcs_slice_eco,bench_sustained_copies_per_cycle,1.001
mcs_slice_eco,bench_traffic_end_ns,4325.1
mcs_slice_eco,bench_traffic_start_ns,598.8
mcs_slice_eco,cell_area_um2,4523.24
mcs_slice_eco,core_area_um2,10295.1
mcs_slice_eco,die_area_um2,10749.5
mcs_slice_eco,eco_cells_added_or_moved,50
mcs_slice_eco,excepted_endpoints,0
mcs_slice_eco,exceptions,1
mcs_slice_eco,hold_slack_ns,0.008815
mcs_slice_eco,period_ns,1.111
mcs_slice_eco,power_mw,26.0876
mcs_slice_eco,setup_slack_ns,0.034698
mcs_slice_eco,synth_cells,24049
mcs_slice_eco,timed_endpoints,25990
mcs_slice_eco,wire_length_um,156248
mcs_top,bench_copies_per_cycle,4
mcs_top,bench_grant_to_copy_cycles,7
mcs_top,bench_sustained_copies_per_cycle,1.001
mcs_top,bench_traffic_end_ns,4325.1
mcs_top,bench_traffic_start_ns,598.8
mcs_top,cell_area_um2,3296.71
mcs_top,core_area_um2,71277.3
mcs_top,die_area_um2,72507.2
mcs_top,excepted_endpoints,316
mcs_top,exceptions,9
mcs_top,hold_slack_ns,0.004566
mcs_top,max_delays_ns,1.111
mcs_top,period_ns,1.111
mcs_top,power_mw,115.713
mcs_top,setup_slack_ns,0.052137
mcs_top,synth_cells,12964
mcs_top,timed_endpoints,24282
mcs_top,wire_length_um,150921
mcs_top_eco,bench_copies_per_cycle,4
mcs_top_eco,bench_grant_to_copy_cycles,7
mcs_top_eco,bench_sustained_copies_per_cycle,1.001
mcs_top_eco,bench_traffic_end_ns,4325.1
mcs_top_eco,bench_traffic_start_ns,598.8
mcs_top_eco,cell_area_um2,3296.71
mcs_top_eco,core_area_um2,71277.3
mcs_top_eco,die_area_um2,72507.2
mcs_top_eco,eco_top_changes,0
mcs_top_eco,excepted_endpoints,316
mcs_top_eco,exceptions,9
mcs_top_eco,hold_slack_ns,0.004566
mcs_top_eco,max_delays_ns,1.111
mcs_top_eco,period_ns,1.111
mcs_top_eco,power_mw,115.729
mcs_top_eco,setup_slack_ns,0.052137
mcs_top_eco,synth_cells,12964
mcs_top_eco,timed_endpoints,24282
mcs_top_eco,wire_length_um,150921
