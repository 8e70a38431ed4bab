# After global routing
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report_stage.tcl
source $::env(FLOW_DIR)/hold_aim.tcl

# Where the level skips the stock repair, repair slew and setup on the global
# routes, and hold on the placement estimates. At the top, the global-route
# estimates of the clock nets between the partitions ran up to 80 ps later
# than the extracted ones, while those of placement came within 6 ps, so hold
# repair on global routes padded the wrong registers, used up its buffer
# budget and left real misses behind.
if {[info exists ::env(SKIP_INCREMENTAL_REPAIR)] && $::env(SKIP_INCREMENTAL_REPAIR)} {
  # the router's own repair settings, where the level names them
  set ::hold_repair_args {}
  if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    source $::env(REPAIR_SETTINGS_TCL)
  }

  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -placement
  repair_hold_aimed $::env(HOLD_SLACK_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # route the repaired nets from fresh guides
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

report_stage global_route
write_clock_arrivals $::env(LEVEL_DIR)/global_route_clock.tsv
write_def $::env(LEVEL_DIR)/def/5_1_grt.def
