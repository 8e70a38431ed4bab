name,figure,value
mcs_collector,bench_copies_per_cycle,4
mcs_collector,bench_grant_to_copy_cycles,7
mcs_collector,bench_sustained_copies_per_cycle,1.001
mcs_collector,bench_traffic_end_ns,4325.1
mcs_collector,bench_traffic_start_ns,598.8
mcs_collector,cell_area_um2,4658.89
mcs_collector,core_area_um2,9413.31
mcs_collector,die_area_um2,10250.9
mcs_collector,excepted_endpoints,0
mcs_collector,exceptions,1
mcs_collector,hold_slack_ns,0.010246
mcs_collector,period_ns,1.111
mcs_collector,power_mw,6.98662
mcs_collector,setup_slack_ns,0.037258
mcs_collector,synth_cells,33284
mcs_collector,timed_endpoints,16470
mcs_collector,wire_length_um,284423
mcs_slice,bench_copies_per_cycle,4
mcs_slice,bench_grant_to_copy_cycles,7
mcs_slice,bench_sustained_copies_per_cycle,1.001
mcs_slice,bench_traffic_end_ns,4325.1
mcs_slice,bench_traffic_start_ns,598.8
mcs_slice,cell_area_um2,4315.17
mcs_slice,core_area_um2,10295.1
mcs_slice,die_area_um2,10749.5
mcs_slice,excepted_endpoints,0
mcs_slice,exceptions,1
mcs_slice,hold_slack_ns,0.010063
mcs_slice,period_ns,1.111
mcs_slice,power_mw,26.0722
mcs_slice,setup_slack_ns,0.04839
mcs_slice,synth_cells,23746
mcs_slice,timed_endpoints,25982
mcs_slice,wire_length_um,154639
mcs_slice_eco,base_placed_cells,26103
mcs_slice_eco,bench_copies_per_cycle,4
mcs_slice_eco,bench_grant_to_copy_cycles,7
mcs_slice_eco,bench_sustained_copies_per_cycle,1.001
mcs_slice_eco,bench_traffic_end_ns,4325.1
mcs_slice_eco,bench_traffic_start_ns,598.8
mcs_slice_eco,cell_area_um2,4320.72
mcs_slice_eco,core_area_um2,10295.1
mcs_slice_eco,die_area_um2,10749.5
mcs_slice_eco,eco_cells_added_or_moved,50
mcs_slice_eco,excepted_endpoints,0
mcs_slice_eco,exceptions,1
mcs_slice_eco,hold_slack_ns,0.010296
mcs_slice_eco,period_ns,1.111
mcs_slice_eco,power_mw,26.0763
mcs_slice_eco,setup_slack_ns,0.045918
mcs_slice_eco,synth_cells,24049
mcs_slice_eco,timed_endpoints,25990
mcs_slice_eco,wire_length_um,155658
mcs_top,bench_copies_per_cycle,4
mcs_top,bench_grant_to_copy_cycles,7
mcs_top,bench_sustained_copies_per_cycle,1.001
mcs_top,bench_traffic_end_ns,4325.1
mcs_top,bench_traffic_start_ns,598.8
mcs_top,cell_area_um2,2929.92
mcs_top,core_area_um2,71277.3
mcs_top,die_area_um2,72507.2
mcs_top,excepted_endpoints,316
mcs_top,exceptions,9
mcs_top,hold_slack_ns,0.007151
mcs_top,max_delays_ns,1.111
mcs_top,period_ns,1.111
mcs_top,power_mw,115.609
mcs_top,setup_slack_ns,0.058785
mcs_top,synth_cells,12965
mcs_top,timed_endpoints,24282
mcs_top,wire_length_um,151105
mcs_top_eco,bench_copies_per_cycle,4
mcs_top_eco,bench_grant_to_copy_cycles,7
mcs_top_eco,bench_sustained_copies_per_cycle,1.001
mcs_top_eco,bench_traffic_end_ns,4325.1
mcs_top_eco,bench_traffic_start_ns,598.8
mcs_top_eco,cell_area_um2,2929.92
mcs_top_eco,core_area_um2,71277.3
mcs_top_eco,die_area_um2,72507.2
mcs_top_eco,eco_top_changes,0
mcs_top_eco,excepted_endpoints,316
mcs_top_eco,exceptions,9
mcs_top_eco,hold_slack_ns,0.007151
mcs_top_eco,max_delays_ns,1.111
mcs_top_eco,period_ns,1.111
mcs_top_eco,power_mw,115.626
mcs_top_eco,setup_slack_ns,0.058785
mcs_top_eco,synth_cells,12965
mcs_top_eco,timed_endpoints,24282
mcs_top_eco,wire_length_um,151105
