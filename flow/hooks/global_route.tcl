# After global routing
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report_stage.tcl

report_stage global_route
write_clock_arrivals $::env(LEVEL_DIR)/global_route_clock.tsv
write_def $::env(LEVEL_DIR)/def/5_1_grt.def
