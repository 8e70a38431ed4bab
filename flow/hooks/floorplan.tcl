# After the floorplan
file mkdir $::env(LEVEL_DIR)/def
write_def $::env(LEVEL_DIR)/def/2_1_floorplan.def

# hold the outputs to the partition's slew limit
source $::env(FLOW_DIR)/port_slew.tcl
