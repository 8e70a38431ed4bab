# Slice partition
export DESIGN_NAME = mcs_slice
export LEVEL_SDC ?= $(PROJECT_DIR)/constraints/mcs_slice_func.sdc

# memories
MEMORY_DIR = $(FLOW_HOME)/platforms/asap7
export LEVEL_LEFS = $(MEMORY_DIR)/lef/fakeregfile_128x64.lef $(MEMORY_DIR)/lef/fakeram_256x64.lef
export LEVEL_LIBS_SLOW = $(MEMORY_DIR)/lib/NLDM/fakeregfile_128x64.lib $(MEMORY_DIR)/lib/NLDM/fakeram_256x64.lib
export LEVEL_LIBS_FAST = $(LEVEL_LIBS_SLOW)
export CLOCK_DETACHED_MACROS = fakeregfile_128x64 fakeram_256x64

# partitions route on M1 to M6, with supply pins on M6
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_partition.tcl
export PORT_SLEW_LIMIT = 150

# Setup repair aims at zero. The decision loop's room for the aged-first
# revision comes from its structure: it kept +114.5 ps after routing without
# a repair margin (runs/2026-12-20_loop_restructuring.rst), where the plain
# loop kept +27.1 ps and reached +99 ps only with a 60 ps margin.

include $(PROJECT_DIR)/flow/common.mk

# Hold: aim 5 ps past the uncertainty at the clock tree, repair only failing
# endpoints at global routing, and pad to 10 ps on the extracted wires after
# routing, each aim exact (flow/hold_aim.tcl). The 10 ps cover flat timing,
# which reads hold inside a partition a few ps worse than the partition
# alone. The aims come from routed trials (run record "Scan order by clock
# tree and hold aims from routed trials").
export HOLD_AIM_EXACT = 1
export HOLD_SLACK_MARGIN = 5
export GLOBAL_ROUTE_HOLD_MARGIN = -0.1
export ROUTED_HOLD_MARGIN = 10
