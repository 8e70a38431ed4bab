# After the power grid
write_def $::env(LEVEL_DIR)/def/2_4_floorplan_pdn.def

# swap in the scan flops
source $::env(FLOW_DIR)/scan_swap.tcl
write_def $::env(LEVEL_DIR)/def/2_5_scan_swap.def
