# Before the floorplan

# Bar the kit's unwanted cells here too: the floorplan step's timing repair
# otherwise sizes cells into the barred *xp* ones.
set_dont_use $::env(DONT_USE_CELLS)
