# After detailed routing
write_def $::env(LEVEL_DIR)/def/5_2_route.def
