# Tool commands

# synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_REF_CMD = $(SYNTH_EXE) ref

# place and route, also behind OpenROAD-flow-scripts
PNR_EXE := /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# flat timing across the levels, in the router's own timer
FLAT_TIMING_CMD = $(PNR_CMD)

# pictures and anything the router can't draw
OPENROAD_DRAW_EXE := openroad

# Resolving the mode constraints for the hand-off, in sign-off's own timer:
# laypnr's timer measures the clock arrivals a few ps apart from OpenSTA's
# and picks another reference pin for the port delays.
RESOLVE_CMD = openroad -exit -no_init -threads $(NUM_CORES)

# simulation
SIM_EXE := poppy
SIM_CMD = $(SIM_EXE) sim

# equivalence
EQ_EXE := eqcheck
EQ_CMD = $(EQ_EXE) --config
EQ_JOB_SCRIPT := tools/eq_job.py
EQ_LOOP_SCRIPT := tools/eq_loop.py

# Clock tree options of the router. Its tree builder spends skew on timing
# unless -max_skew bounds it (time units of the libraries, ps).
PNR_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 30

# The router's own repair settings, which a level's settings name
export PNR_REPAIR_SETTINGS := tools/repair_settings.tcl
