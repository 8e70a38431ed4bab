# After detailed placement
write_def $::env(LEVEL_DIR)/def/3_5_place_dp.def
write_def $::env(LEVEL_DIR)/placed.def
