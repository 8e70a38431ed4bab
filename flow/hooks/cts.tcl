# After the clock tree
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report_stage.tcl
source $::env(FLOW_DIR)/hold_aim.tcl

# hang the SRAM clock pins on the register tree
attach_macro_clocks BUFx12f_ASAP7_75t_L

# buffer clock ports left without a tree
buffer_bare_clock_ports BUFx4_ASAP7_75t_L

# Read the constraints again now that the tree stands, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_DIR)/port_slew.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# stitch the scan chains again in clock tree order
source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement
report_stage cts_built

# repair setup and hold, then legalize
repair_timing_aimed
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
write_clock_arrivals $::env(LEVEL_DIR)/cts_clock.tsv
write_def $::env(LEVEL_DIR)/def/4_cts.def
