name,figure,value
mcs_collector,bench_copies_per_cycle,4
mcs_collector,bench_grant_to_copy_cycles,7
mcs_collector,bench_sustained_copies_per_cycle,1.003
mcs_collector,bench_traffic_end_ns,4325.1
mcs_collector,bench_traffic_start_ns,598.8
mcs_collector,cell_area_um2,4675.82
mcs_collector,core_area_um2,9372.26
mcs_collector,die_area_um2,10237.4
mcs_collector,excepted_endpoints,0
mcs_collector,exceptions,1
mcs_collector,hold_slack_ns,0.008991
mcs_collector,period_ns,1.111
mcs_collector,power_mw,6.98242
mcs_collector,setup_slack_ns,0.04928
mcs_collector,synth_cells,33284
mcs_collector,timed_endpoints,16470
mcs_collector,wire_length_um,290533
mcs_slice,bench_copies_per_cycle,4
mcs_slice,bench_grant_to_copy_cycles,7
mcs_slice,bench_sustained_copies_per_cycle,1.003
mcs_slice,bench_traffic_end_ns,4325.1
mcs_slice,bench_traffic_start_ns,598.8
mcs_slice,cell_area_um2,5074.44
mcs_slice,core_area_um2,11645.3
mcs_slice,die_area_um2,12130.6
mcs_slice,excepted_endpoints,0
mcs_slice,exceptions,1
mcs_slice,hold_slack_ns,0.010189
mcs_slice,period_ns,1.111
mcs_slice,power_mw,26.6266
mcs_slice,setup_slack_ns,0.029957
mcs_slice,synth_cells,28992
mcs_slice,timed_endpoints,28908
mcs_slice,wire_length_um,185059
mcs_slice_eco,base_placed_cells,31763
mcs_slice_eco,bench_copies_per_cycle,4
mcs_slice_eco,bench_grant_to_copy_cycles,7
mcs_slice_eco,bench_sustained_copies_per_cycle,1.003
mcs_slice_eco,bench_traffic_end_ns,4325.1
mcs_slice_eco,bench_traffic_start_ns,598.8
mcs_slice_eco,cell_area_um2,5079.99
mcs_slice_eco,core_area_um2,11645.3
mcs_slice_eco,die_area_um2,12130.6
mcs_slice_eco,eco_cells_added_or_moved,50
mcs_slice_eco,excepted_endpoints,0
mcs_slice_eco,exceptions,1
mcs_slice_eco,hold_slack_ns,0.010313
mcs_slice_eco,period_ns,1.111
mcs_slice_eco,power_mw,26.6304
mcs_slice_eco,setup_slack_ns,0.029967
mcs_slice_eco,synth_cells,28890
mcs_slice_eco,timed_endpoints,28916
mcs_slice_eco,wire_length_um,185638
mcs_top,bench_copies_per_cycle,4
mcs_top,bench_grant_to_copy_cycles,7
mcs_top,bench_sustained_copies_per_cycle,1.003
mcs_top,bench_traffic_end_ns,4325.1
mcs_top,bench_traffic_start_ns,598.8
mcs_top,cell_area_um2,2921.82
mcs_top,core_area_um2,76422.5
mcs_top,die_area_um2,77696.2
mcs_top,excepted_endpoints,316
mcs_top,exceptions,9
mcs_top,hold_slack_ns,0.010386
mcs_top,max_delays_ns,1.111
mcs_top,period_ns,1.111
mcs_top,power_mw,117.794
mcs_top,setup_slack_ns,0.01756
mcs_top,synth_cells,13013
mcs_top,timed_endpoints,24342
mcs_top,wire_length_um,152250
mcs_top_eco,bench_copies_per_cycle,4
mcs_top_eco,bench_grant_to_copy_cycles,7
mcs_top_eco,bench_sustained_copies_per_cycle,1.003
mcs_top_eco,bench_traffic_end_ns,4325.1
mcs_top_eco,bench_traffic_start_ns,598.8
mcs_top_eco,cell_area_um2,2921.82
mcs_top_eco,core_area_um2,76422.5
mcs_top_eco,die_area_um2,77696.2
mcs_top_eco,eco_top_changes,0
mcs_top_eco,excepted_endpoints,316
mcs_top_eco,exceptions,9
mcs_top_eco,hold_slack_ns,0.010386
mcs_top_eco,max_delays_ns,1.111
mcs_top_eco,period_ns,1.111
mcs_top_eco,power_mw,117.809
mcs_top_eco,setup_slack_ns,0.01756
mcs_top_eco,synth_cells,13013
mcs_top_eco,timed_endpoints,24342
mcs_top_eco,wire_length_um,152250
