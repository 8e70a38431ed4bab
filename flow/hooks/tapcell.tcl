# After taps
write_def $::env(LEVEL_DIR)/def/2_3_floorplan_tapcell.def
