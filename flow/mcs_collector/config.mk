# Collector partition
export DESIGN_NAME = mcs_collector
export LEVEL_SDC ?= $(PROJECT_DIR)/constraints/mcs_collector_func.sdc

export LEVEL_LEFS =
export LEVEL_LIBS_SLOW =
export LEVEL_LIBS_FAST =
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# partitions route on M1 to M6, with supply pins on M6
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_partition.tcl
export PORT_SLEW_LIMIT = 150

# The strip's wires run east and west: give the detailed router less room
# on the horizontal layers M2, M4 and M6, which overflowed by 2,330 tracks
# under the slice's shares.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.05 M5 0.05 M6 0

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
