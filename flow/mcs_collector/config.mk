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

include $(PROJECT_DIR)/flow/common.mk
