name,figure,value
mcs_collector,bench_copies_per_cycle,4
mcs_collector,bench_grant_to_copy_cycles,7
mcs_collector,bench_sustained_copies_per_cycle,1.001
mcs_collector,bench_traffic_end_ns,4325.1
mcs_collector,bench_traffic_start_ns,598.8
mcs_collector,cell_area_um2,5035.49
mcs_collector,core_area_um2,9418.91
mcs_collector,die_area_um2,10249.6
mcs_collector,excepted_endpoints,0
mcs_collector,exceptions,1
mcs_collector,hold_slack_ns,0.009046
mcs_collector,period_ns,1.111
mcs_collector,power_mw,7.08737
mcs_collector,setup_slack_ns,0.040899
mcs_collector,synth_cells,37642
mcs_collector,timed_endpoints,16470
mcs_collector,wire_length_um,303859
mcs_slice,bench_copies_per_cycle,4
mcs_slice,bench_grant_to_copy_cycles,7
mcs_slice,bench_sustained_copies_per_cycle,1.001
mcs_slice,bench_traffic_end_ns,4325.1
mcs_slice,bench_traffic_start_ns,598.8
mcs_slice,cell_area_um2,4464.6
mcs_slice,core_area_um2,10206.6
mcs_slice,die_area_um2,10659.7
mcs_slice,excepted_endpoints,0
mcs_slice,exceptions,1
mcs_slice,hold_slack_ns,0.004723
mcs_slice,period_ns,1.111
mcs_slice,power_mw,26.0868
mcs_slice,setup_slack_ns,0.10806
mcs_slice,synth_cells,23063
mcs_slice,timed_endpoints,25982
mcs_slice,wire_length_um,152314
mcs_top,bench_copies_per_cycle,4
mcs_top,bench_grant_to_copy_cycles,7
mcs_top,bench_sustained_copies_per_cycle,1.001
mcs_top,bench_traffic_end_ns,4325.1
mcs_top,bench_traffic_start_ns,598.8
mcs_top,cell_area_um2,3432.23
mcs_top,core_area_um2,70627.9
mcs_top,die_area_um2,71850.2
mcs_top,excepted_endpoints,316
mcs_top,exceptions,9
mcs_top,hold_slack_ns,0.010839
mcs_top,max_delays_ns,1.111
mcs_top,period_ns,1.111
mcs_top,power_mw,115.666
mcs_top,setup_slack_ns,0.04404
mcs_top,synth_cells,12929
mcs_top,timed_endpoints,24282
mcs_top,wire_length_um,156550
