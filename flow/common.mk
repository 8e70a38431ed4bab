# Flow settings shared by every level

export PLATFORM = asap7
export LEVEL_DIR ?= $(abspath $(PROJECT_DIR)/build/$(DESIGN_NAME))
export FLOW_DIR = $(abspath $(PROJECT_DIR)/flow)

# gate netlist from our own synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(LEVEL_SDC)

# Three thresholds; LVT first, so taps, fill and hold buffers are LVT and
# every flavour's LEF is read.
export ASAP7_USE_VT = LVT RVT SLVT

# two corners, the SRAM views in both (they are typical-only)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LEVEL_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LEVEL_LIBS_FAST)
export ADDITIONAL_LIBS = $(LEVEL_LIBS_SLOW)
export ADDITIONAL_LEFS += $(LEVEL_LEFS)

# floorplan from floorplan.py
include $(LEVEL_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl

# Macros are placed by the floorplan and their keep-outs are the rows cut
# around them, so the macro placer adds no halo of its own: at the top its
# soft halos covered every channel.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Slew limit in ps on a partition's outputs; empty at the top
export PORT_SLEW_LIMIT ?=

# stage hooks
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/floorplan_start.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hooks/macro_place.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/hooks/tapcell.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/hooks/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/detail_place.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/final_report.tcl

# placement
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree, repaired in the hook once the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_DETACHED_MACROS ?=
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/cts_start.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/cts.tcl

# Aim hold past the constraints' uncertainty before routing; each level sets
# its own aim, and the partitions pad the rest on the extracted wires.
export HOLD_SLACK_MARGIN ?= 10

# routing: most tracks are kept back on M2, where every pin is reached, and
# fewer going up
export ROUTE_LAYER_ADJUSTMENTS ?= M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/detail_route.tcl

# final report and GDS; the drop analysis is left to sign-off, which feeds
# the grid where the level above does
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/final_report_end.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export GDS_ALLOW_EMPTY = fake.*
