# After detailed placement

# Repair setup on the placed netlist, then legalize. Timing-driven global
# placement leaves buffers where their drivers stood early on, and a top
# register path ran through eight of them across the die (-168 ps).
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
estimate_parasitics -placement

write_def $::env(LEVEL_DIR)/def/3_5_place_dp.def
write_def $::env(LEVEL_DIR)/placed.def
