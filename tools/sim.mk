# Simulation of the project's own checks

# Run one testbench: $(call SIM_RUN,TOP,ARGUMENT FILES,PLUSARGS). The routed
# netlists carry no time unit, so every run gives them the testbench's.
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_RUN = $(SIM_CMD) --top $(1) $(addprefix -f ,$(2)) --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --seed $(SIM_SEED) $(3)
