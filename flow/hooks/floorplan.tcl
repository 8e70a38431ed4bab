# After the floorplan
file mkdir $::env(LEVEL_DIR)/def
write_def $::env(LEVEL_DIR)/def/2_1_floorplan.def
