# After resizing
write_def $::env(LEVEL_DIR)/def/3_4_place_resized.def
