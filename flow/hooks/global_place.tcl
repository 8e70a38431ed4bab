# After global placement
write_def $::env(LEVEL_DIR)/def/3_3_place_gp.def

# stitch the chains by placement
source $::env(FLOW_DIR)/scan_stitch.tcl
write_def $::env(LEVEL_DIR)/def/3_3_scan_stitch.def
