# Top level
export DESIGN_NAME = mcs_top
export LEVEL_SDC ?= $(PROJECT_DIR)/constraints/mcs_top_func.sdc

# partitions as blocks, by the views of their routed layouts, and their
# GDS merged into the top's
VIEWS_DIR ?= $(PROJECT_DIR)/build
VIEWS = $(VIEWS_DIR)
export LEVEL_LEFS = $(VIEWS)/mcs_slice/views/mcs_slice.lef $(VIEWS)/mcs_collector/views/mcs_collector.lef
export LEVEL_LIBS_SLOW = $(VIEWS)/mcs_slice/views/mcs_slice_slow.lib $(VIEWS)/mcs_collector/views/mcs_collector_slow.lib
export LEVEL_LIBS_FAST = $(VIEWS)/mcs_slice/views/mcs_slice_fast.lib $(VIEWS)/mcs_collector/views/mcs_collector_fast.lib
export ADDITIONAL_GDS = $(VIEWS)/mcs_slice/final.gds $(VIEWS)/mcs_collector/final.gds
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# the top routes on M1 to M7, under its M7 reservation
export MAX_ROUTING_LAYER = M7
# The enqueue wiring round slice 0's north-west corner overflowed M4 by one
# track at 0.2, and then M2 by one at 0.5.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.4 M3 0.35 M4 0.15 M5 0.15 M6 0.15 M7 0.1
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_top.tcl

# a tap buffer in each channel for the clock tree (see the clock tree script)
export CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_R

include $(PROJECT_DIR)/flow/common.mk

# Global routing repairs setup with 30 ps in hand, for the difference between
# its estimates and extraction, and hold on placement estimates (see the
# global route hook).
export SETUP_SLACK_MARGIN = 30
export SKIP_INCREMENTAL_REPAIR = 1

# Repair slew, capacitance and fanout to the libraries' limits alone, and pad
# hold only where an end misses its aim. The router's own cures of nets into
# and beside the partitions, which no limit asks for, took 2,996 buffers at
# global routing (see tools/).
export REPAIR_SETTINGS_TCL = $(PROJECT_DIR)/$(PNR_REPAIR_SETTINGS)

# Aim hold 10 ps short of met before routing and pad the rest on the
# extracted wires, because the estimates before routing read the top's
# registers up to 12 ps later against the partitions' pins than the routed
# tree does. Routed trials set the aim (see the run record of the top's
# slew and hold buffers).
export HOLD_SLACK_MARGIN = -10

# After detailed routing, pad hold on the extracted wires to 10 ps past the
# uncertainty, in up to three rounds (see the detailed route hook). Sign-off's
# timer reads hold up to 5.4 ps below the flow's on the same layout, so an
# aim of 5 ps here left sign-off at +0.3 ps.
export ROUTED_HOLD_MARGIN = 10

# The port budgets count from the mean clock arrival at the registers. Read
# flat, with the partitions' registers, that mean comes earlier than the
# top's own registers and views give it: the early arrival at the reference
# pin was 507.3 ps at SS and 292.4 ps at FF in the top's layout, against
# 484.7 and 281.3 in flat timing (both from the layout of commit 686abbf),
# and flat timing missed hold on four input ports by up to 8.4 ps. The
# routed hold ECO therefore pads the input ports' paths against minimum
# delays lowered by 25 ps.
export PORT_HOLD_ALLOWANCE = 25

# Repair slew on the extracted wires before that. The scan-enable tree carries
# no timed path, since the constraints hold scan_en at 0, and its routed nets
# came out over the slew limit at sign-off (45 pins, worst 375 ps).
export ROUTED_SLEW_REPAIR = 1

# Hold repairs after global routing keep 20 ps of setup at SS. Without it the
# hold ECO on the extracted wires took the worst setup from +57.9 to +2.3 ps,
# on input ports whose capture registers pad hold and lose setup alike.
export HOLD_SETUP_MARGIN = 20
