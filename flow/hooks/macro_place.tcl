# After macro placement
write_def $::env(LEVEL_DIR)/def/2_2_floorplan_macro.def
