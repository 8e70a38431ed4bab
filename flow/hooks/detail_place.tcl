# After detailed placement

# Repair setup on the placed netlist, then legalize. Timing-driven global
# placement leaves buffers where their drivers stood early on, and a top
# register path ran through eight of them across the die (-168 ps).
# The flow's detailed placement step sets no cells aside, unlike its other
# repair steps, so the barred cells are named here again: without them this
# repair put 8,373 of them into the collector and 3,594 into the top (layouts
# of 12-20 10:04 and 10:06).
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
estimate_parasitics -placement

write_def $::env(LEVEL_DIR)/def/3_5_place_dp.def
write_def $::env(LEVEL_DIR)/placed.def
