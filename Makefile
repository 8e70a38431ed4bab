# Lichinga-MCS build

include tools/tools.mk
include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDEXPANSION:
MAKEFLAGS += --no-builtin-rules

PROJECT_DIR := $(CURDIR)

# Give BUILD=build/NAME to try settings apart from the levels in build/.
BUILD ?= build
LEVELS := mcs_slice mcs_collector mcs_top
PARTITIONS := mcs_slice mcs_collector

# Eight threads for one level at a time; give NUM_CORES=4 to run two side by side.
# Each count gives its own repair results, so runs that are compared share one.
NUM_CORES ?= 8
# The placement report, the views and the CI placement check read it from the environment.
export FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT_DIR)/lib/NLDM

# sources, the package first
RTL := rtl/mcs_pkg.sv $(filter-out rtl/mcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# functional constraints of each level
SDC_mcs_slice ?= constraints/mcs_slice_func.sdc
SDC_mcs_collector ?= constraints/mcs_collector_func.sdc
SDC_mcs_top ?= constraints/mcs_top_func.sdc

# A partition's layout constraints leave scan_en free, so that repair also
# sees the paths from it. The top's hold it at 0: free, it was timed at the
# core clock into the partitions' enable trees (-355 ps) and across to the
# ring clock's registers (-1.4 ns).
LAYOUT_SDC_mcs_slice ?= constraints/mcs_slice_flow.sdc
LAYOUT_SDC_mcs_collector ?= constraints/mcs_collector_flow.sdc
LAYOUT_SDC_mcs_top ?= constraints/mcs_top_func.sdc

# slow-corner cells of all three thresholds, and the SRAM views
THRESHOLDS := LVT RVT SLVT
SLOW_CELL_LIBS := $(foreach vt,$(THRESHOLDS), \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MEMORY_LIBS := $(KIT_LIBS)/fakeregfile_128x64.lib $(KIT_LIBS)/fakeram_256x64.lib
MEMORY_LEFS := $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram_256x64.lef

# The kit's barred cells, DFFHQx4 (no scan twin), falling-edge and
# asynchronous-reset flops (no scan twin either).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# partitions are black boxes at the top, timed by their placed views
SYNTH_BOXES_mcs_top := $(PARTITIONS)
SYNTH_MACRO_LIBS_mcs_slice := $(MEMORY_LIBS)
SYNTH_MACRO_LIBS_mcs_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_slow.lib)
BLOCK_LEFS_mcs_slice := $(MEMORY_LEFS)
BLOCK_LEFS_mcs_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)
SYNTH_DEPS_mcs_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views.done)

.PHONY: all FORCE clean pictures routed-pictures ci-place ci-clock-tree ci-equivalence equivalence-top bad-input-equivalence-top equivalence-loop bad-input-equivalence-loop equivalence-collector bad-input-equivalence-collector loop-timing bad-input-loop-timing bad-input-equivalence-slice signoff signoff-base flat-timing slvt-share utilization cell-classes power-groups collector-breakdown check-bad-inputs bad-inputs-scripts \
  $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix views-,$(LEVELS)) $(addprefix cts-,$(LEVELS)) $(addprefix grt-,$(LEVELS)) \
  $(addprefix route-,$(LEVELS)) $(addprefix final-,$(LEVELS)) $(addprefix flat-timing-,slow fast) $(addprefix flat-timing-shift-,slow fast) \
  $(addprefix margin-trial-,$(LEVELS)) $(addprefix scan-hops-,$(LEVELS))

all: $(addprefix place-,$(LEVELS)) pictures

$(BUILD):
	mkdir -p $@

# Rewrite a stamp only when the sha256 of its inputs and settings changes,
# so that a stage is redone on new content and not on new dates.
define hash_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/  .*\// /'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# ---------------------------------------------------------------- synthesis

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth_stats.json

$(BUILD)/%/synth.stamp: FORCE $$(SYNTH_DEPS_$$*) | $(BUILD)
	$(call hash_stamp,$(RTL) $(SDC_$*) $(SYNTH_SCRIPT) $(SYNTH_MACRO_LIBS_$*), \
	  $(SYNTH_EXE) $(DONT_USE) $(SYNTH_BOXES_$*) $(notdir $(SLOW_CELL_LIBS)))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis: $* on $(NUM_CORES) threads"
	rm -rf $(BUILD)/$*/stages
	@SYNTH_TOP=$* SYNTH_OUT=$(BUILD)/$* SYNTH_SDC=$(SDC_$*) NUM_CORES=$(NUM_CORES) \
	SYNTH_SOURCES="$(RTL)" SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$*)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(SYNTH_BOXES_$*)" \
	  $(SYNTH_CMD) > $(BUILD)/$*/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$*/synth.log || true

$(BUILD)/%/synth_stats.json: $(BUILD)/%/synth.v scripts/synth_stats.py
	@python3 scripts/synth_stats.py $< $* $@ --lib $(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS_$*) \
	  --lef $(BLOCK_LEFS_$*)

# ---------------------------------------------------------------- floorplan

# Every floorplan needs both partitions' areas: the slice width sets the die.
FLOORPLAN_STATS := $(BUILD)/mcs_slice/synth_stats.json $(BUILD)/mcs_collector/synth_stats.json
FLOORPLAN_STATS_mcs_top := $(BUILD)/mcs_top/synth_stats.json

$(BUILD)/%/floorplan.mk: $(FLOORPLAN_STATS) $$(FLOORPLAN_STATS_$$*) flow/floorplan.py
	@python3 flow/floorplan.py $* --slice-stats $(word 1,$(FLOORPLAN_STATS)) \
	  --collector-stats $(word 2,$(FLOORPLAN_STATS)) \
	  $(if $(FLOORPLAN_STATS_$*),--top-stats $(FLOORPLAN_STATS_$*)) --output $(BUILD)/$*

# The router runs OpenROAD-flow-scripts on our netlist. The -o flags keep its
# own synthesis from running, and the SDC is read where it lies, so that it
# finds the files it sources.
ORFS_RESULTS = $(PROJECT_DIR)/$(BUILD)/$*/orfs/results/asap7/$*/base
ORFS_LOGS = $(PROJECT_DIR)/$(BUILD)/$*/orfs/logs/asap7/$*/base
ORFS_REPORTS = $(PROJECT_DIR)/$(BUILD)/$*/orfs/reports/asap7/$*/base
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$*/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(PROJECT_DIR)/$(BUILD)/$*/orfs OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  LEVEL_DIR=$(PROJECT_DIR)/$(BUILD)/$* VIEWS_DIR=$(PROJECT_DIR)/$(BUILD) \
  LEVEL_SDC=$(PROJECT_DIR)/$(LAYOUT_SDC_$*) DONT_USE_CELLS='$(DONT_USE)' CTS_ARGS='$(PNR_CTS_ARGS)' \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

FLOORPLAN_FLOW := flow/common.mk flow/port_slew.tcl flow/tapcell.tcl \
  flow/scan_swap.tcl flow/hooks/floorplan_start.tcl flow/hooks/floorplan.tcl flow/hooks/macro_place.tcl \
  flow/hooks/tapcell.tcl flow/hooks/pdn.tcl
PLACE_FLOW := flow/scan_stitch.tcl flow/hooks/global_place.tcl flow/hooks/resize.tcl \
  flow/hooks/detail_place.tcl flow/report_place.tcl

# each level's own power grid
PDN_FLOW_mcs_slice := flow/pdn_partition.tcl
PDN_FLOW_mcs_collector := flow/pdn_partition.tcl
PDN_FLOW_mcs_top := flow/pdn_top.tcl

$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.done

$(BUILD)/%/floorplan.stamp: FORCE $(BUILD)/%/floorplan.mk $(BUILD)/%/synth.v $$(SYNTH_DEPS_$$*)
	$(call hash_stamp,$(BUILD)/$*/synth.v $(BUILD)/$*/floorplan.mk $(BUILD)/$*/floorplan.tcl \
	  $(LAYOUT_SDC_$*) flow/$*/config.mk $(FLOORPLAN_FLOW) $(PDN_FLOW_$*) $(BLOCK_LEFS_$*), \
	  $(PNR_EXE) $(DONT_USE) $(NUM_CORES))

$(BUILD)/%/floorplan.done: $(BUILD)/%/floorplan.stamp
	@echo "floorplan: $* on $(NUM_CORES) threads"
	rm -rf $(BUILD)/$*/orfs $(BUILD)/$*/def $(BUILD)/$*/placed.def
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/$*/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(PROJECT_DIR)/$(LAYOUT_SDC_$*)" > $(ORFS_RESULTS)/1_2_yosys.sdc
	@$(ORFS) floorplan > $(BUILD)/$*/floorplan.log 2>&1 || { tail -30 $(BUILD)/$*/floorplan.log; exit 1; }
	cp $< $@

# ---------------------------------------------------------------- placement

$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place.done

$(BUILD)/%/place.stamp: FORCE $(BUILD)/%/floorplan.done
	$(call hash_stamp,$(BUILD)/$*/floorplan.done $(PLACE_FLOW) flow/$*/config.mk, $(NUM_CORES))

$(BUILD)/%/place.done: $(BUILD)/%/place.stamp
	@echo "placement: $* on $(NUM_CORES) threads"
	rm -f $(ORFS_RESULTS)/3_* $(BUILD)/$*/placed.def
	@$(ORFS) place > $(BUILD)/$*/place.log 2>&1 || { tail -30 $(BUILD)/$*/place.log; exit 1; }
	@$(MAKE) --no-print-directory report-$*
	@python3 scripts/flow_runs.py $(BUILD)/$*/place_report.json $(ORFS_LOGS) $(BUILD)/flow_runs.txt
	cp $< $@

# Report timing at the slow corner, utilization and cells
report-%:
	@LEVEL_DIR=$(PROJECT_DIR)/$(BUILD)/$* DESIGN_NAME=$* ODB=$(ORFS_RESULTS)/3_place.odb \
	SDC=$(ORFS_RESULTS)/3_place.sdc LIBS="$(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS_$*)" \
	  $(PNR_CMD) flow/report_place.tcl > $(BUILD)/$*/report_place.log 2>&1 || { tail -20 $(BUILD)/$*/report_place.log; exit 1; }
	@grep "^report:" $(BUILD)/$*/report_place.log

# ---------------------------------------------------------------- clock tree

CTS_FLOW := flow/clock_tree.tcl flow/port_slew.tcl flow/report_stage.tcl flow/hooks/cts_start.tcl flow/hooks/cts.tcl \
  flow/scan_reorder.tcl flow/hold_aim.tcl

# Registers of one clock may spread over 5% of the period, as sign-off allows
# those at the ports on ASAP7.
CLOCK_SKEW_LIMIT := 55

# SRAM clock pins stay within 30 ps of their registers' mean arrival, so that
# neither their read paths nor the hold of their inputs pays for the tree.
MACRO_CLOCK_LIMIT := 30

# At the top, each partition's pin arrival plus its own insertion delay must
# land within the skew bound of the top's registers.
CLOCK_BLOCKS_mcs_top = $(foreach level,$(PARTITIONS),--block $(level)=$(BUILD)/$(level)/final_clock.json) \
  --max-block-offset $(CLOCK_SKEW_LIMIT)

$(addprefix cts-,$(LEVELS)): cts-%: $(BUILD)/%/cts.done

$(BUILD)/%/cts.stamp: FORCE $(BUILD)/%/place.done
	$(call hash_stamp,$(BUILD)/$*/place.done $(CTS_FLOW) flow/common.mk flow/$*/config.mk, \
	  $(NUM_CORES) $(PNR_CTS_ARGS))

$(BUILD)/%/cts.done: $(BUILD)/%/cts.stamp scripts/clock_report.py
	@echo "clock tree: $* on $(NUM_CORES) threads"
	rm -f $(ORFS_RESULTS)/[456]_* $(BUILD)/$*/final.*
	@$(ORFS) cts > $(BUILD)/$*/cts.log 2>&1 || { tail -30 $(BUILD)/$*/cts.log; exit 1; }
	@grep "^report:\|^clock tree:" $(BUILD)/$*/cts.log
	@python3 scripts/clock_report.py $(BUILD)/$*/cts_clock.tsv --max-skew $(CLOCK_SKEW_LIMIT) --max-macro-offset $(MACRO_CLOCK_LIMIT) \
	  $(CLOCK_BLOCKS_$*) --output $(BUILD)/$*/cts_clock.json
	@python3 scripts/flow_runs.py $(BUILD)/$*/cts_report.json $(ORFS_LOGS) $(BUILD)/flow_runs.txt
	cp $< $@

# ---------------------------------------------------------------- routing

ROUTE_FLOW := flow/hooks/global_route_start.tcl flow/hooks/global_route.tcl flow/hooks/detail_route.tcl \
  flow/hooks/route_eco.tcl flow/report_stage.tcl flow/hold_aim.tcl flow/port_hold.tcl $(PNR_REPAIR_SETTINGS)

$(addprefix grt-,$(LEVELS)): grt-%: $(BUILD)/%/grt.done
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/route.done

$(BUILD)/%/grt.stamp: FORCE $(BUILD)/%/cts.done
	$(call hash_stamp,$(BUILD)/$*/cts.done $(ROUTE_FLOW) flow/common.mk flow/$*/config.mk, $(NUM_CORES))

$(BUILD)/%/grt.done: $(BUILD)/%/grt.stamp
	@echo "global route: $* on $(NUM_CORES) threads"
	rm -f $(ORFS_RESULTS)/[56]_* $(BUILD)/$*/final.*
	@$(ORFS) $(ORFS_RESULTS)/5_1_grt.odb > $(BUILD)/$*/grt.log 2>&1 || { tail -30 $(BUILD)/$*/grt.log; exit 1; }
	@grep "^report:" $(BUILD)/$*/grt.log
	@python3 scripts/flow_runs.py $(BUILD)/$*/global_route_report.json $(ORFS_LOGS) $(BUILD)/flow_runs.txt
	cp $< $@

# Detailed routing starts only from a global route without overflow whose
# setup at SS is within ROUTE_SLACK_FLOOR ps of met, since the router does not
# mend timing and takes most of the run. Overflow counts against the capacity
# left after the layer shares, which hold tracks back for the detailed router:
# the top and the collector kept one or two tracks over on a gcell edge or
# two, whatever their shares, with free tracks there, and routed with no
# violation.
ROUTE_SLACK_FLOOR := -30
ROUTE_OVERFLOW_LIMIT ?= 5

$(BUILD)/%/route.done: $(BUILD)/%/grt.done scripts/route_ready.py
	@python3 scripts/route_ready.py $(BUILD)/$*/global_route_report.json $(ORFS_LOGS)/5_1_grt.log \
	  --slack-floor $(ROUTE_SLACK_FLOOR) --overflow-limit $(ROUTE_OVERFLOW_LIMIT)
	@echo "detailed route: $* on $(NUM_CORES) threads"
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_* $(BUILD)/$*/final.*
	@$(ORFS) route > $(BUILD)/$*/route.log 2>&1 || { tail -30 $(BUILD)/$*/route.log; exit 1; }
	@violations=$$(grep -c "^violation type" $(ORFS_REPORTS)/5_route_drc.rpt || true); \
	  echo "detailed route: $* left $$violations violations"; \
	  if [ "$$violations" -ne 0 ]; then grep -A3 "^violation type" $(ORFS_REPORTS)/5_route_drc.rpt | head -20; exit 1; fi
	cp $< $@

# ---------------------------------------------------------------- final

# The final report extracts the wires, times every corner on them and writes
# the DEF that sign-off reads; the GDS merge then streams it with the cells.
# ASAP7's streams carry pins on their own datatype (251), which sign-off and
# the top's merge read as metal, so the GDS needs no copy of them.
FINAL_FILES := def gds v spef sdc

# Copy a stage's final files from $(1) to $(2): the GDS with its date records
# set to one fixed date, so that a rebuild gives the same bytes, and the
# constraints with each driving cell named without its library, since the
# router writes the slow corner's, which a session of the fast corner alone
# does not hold.
copy_final = for kind in $(filter-out gds sdc,$(FINAL_FILES)); do cp $(1)/6_final.$$kind $(2)/final.$$kind; done; \
  sed -E 's/^(set_driving_cell) -library [^ ]+/\1/' $(1)/6_final.sdc > $(2)/final.sdc; \
  python3 scripts/gds_dates.py $(1)/6_final.gds $(2)/final.gds

$(addprefix final-,$(LEVELS)): final-%: $(BUILD)/%/final.done

$(BUILD)/%/final.done: $(BUILD)/%/route.done flow/hooks/final_report.tcl flow/hooks/final_report_end.tcl \
  scripts/clock_report.py scripts/gds_dates.py
	@echo "final report and GDS: $* on $(NUM_CORES) threads"
	rm -f $(ORFS_RESULTS)/6_* $(BUILD)/$*/final.*
	@$(ORFS) finish > $(BUILD)/$*/final.log 2>&1 || { tail -30 $(BUILD)/$*/final.log; exit 1; }
	@grep "^report:" $(BUILD)/$*/final.log
	@python3 scripts/clock_report.py $(BUILD)/$*/final_clock.tsv --max-skew $(CLOCK_SKEW_LIMIT) --max-macro-offset $(MACRO_CLOCK_LIMIT) \
	  $(CLOCK_BLOCKS_$*) --output $(BUILD)/$*/final_clock.json
	@$(call copy_final,$(ORFS_RESULTS),$(BUILD)/$*)
	@python3 scripts/flow_runs.py $(BUILD)/$*/final_report.json $(ORFS_LOGS) $(BUILD)/flow_runs.txt
	sha256sum $(addprefix $(BUILD)/$*/final.,$(FINAL_FILES)) > $@

# ---------------------------------------------------------------- views

# Views of a routed partition for the top: abstract LEF, and Liberty written
# one corner to a session, from the final constraints without the driving
# cells, on the extracted wires.
VIEW_CORNERS := slow typical fast
CELL_LIBS_slow := $(SLOW_CELL_LIBS)
CELL_LIBS_typical := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
CELL_LIBS_fast := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))

# the top's views read each partition's view of the same corner
VIEW_MACRO_LIBS_slow_mcs_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_slow.lib)
VIEW_MACRO_LIBS_typical_mcs_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_typical.lib)
VIEW_MACRO_LIBS_fast_mcs_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_fast.lib)
$(foreach corner,$(VIEW_CORNERS),$(foreach level,$(PARTITIONS),\
  $(eval VIEW_MACRO_LIBS_$(corner)_$(level) = $(SYNTH_MACRO_LIBS_$(level)))))

# The top's abstract keeps its own M7 shapes, so that the chip's router sees
# the reservation bands free.
VIEW_OPEN_LAYERS_mcs_top := M7

$(addprefix views-,$(LEVELS)): views-%: $(BUILD)/%/views.done

$(BUILD)/%/views.done: $(BUILD)/%/final.done flow/write_views.tcl
	mkdir -p $(BUILD)/$*/views
	grep -v set_driving_cell $(BUILD)/$*/final.sdc > $(BUILD)/$*/views/views.sdc
	@for view in lef $(VIEW_CORNERS); do \
	  VIEW=$$view DESIGN_NAME=$* OPEN_LAYERS="$(VIEW_OPEN_LAYERS_$*)" ODB=$(ORFS_RESULTS)/6_final.odb SDC=$(BUILD)/$*/views/views.sdc \
	  SPEF=$(BUILD)/$*/final.spef OUT=$(BUILD)/$*/views \
	  slow_LIBS="$(CELL_LIBS_slow) $(VIEW_MACRO_LIBS_slow_$*)" typical_LIBS="$(CELL_LIBS_typical) $(VIEW_MACRO_LIBS_typical_$*)" \
	  fast_LIBS="$(CELL_LIBS_fast) $(VIEW_MACRO_LIBS_fast_$*)" \
	  $(PNR_CMD) flow/write_views.tcl > $(BUILD)/$*/views/$$view.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/views/$$view.log; exit 1; }; \
	  grep "^views:" $(BUILD)/$*/views/$$view.log; \
	done
	sha256sum $(BUILD)/$*/views/$*.lef $(BUILD)/$*/views/$*_*.lib > $@

# ---------------------------------------------------------------- resolved constraints

# Each mode's constraints of a routed level as the chip's timer reads them:
# sign-off's timer reads the mode's file on the level's final DEF and its
# parasitics at SS and FF, and writes it back with every object and value
# spelt out. The port delays, which count from the mean clock arrival that
# /opt/signoff/sdc.tcl measures, then name the register nearest that mean as
# their reference pin. The router's own timer measures the arrivals a few ps
# apart from sign-off's and picks another register (2.7 ps of input hold at
# SS in the slice), so RESOLVE_CMD runs sign-off's timer. A second session
# reads the written file on the same layout, and its worst setup and hold
# slack of each clock at each corner, and of each port, must equal the first
# session's. The level folder $(1) is LEVEL, or eco/LEVEL for the revision
# eco.
MODES := func shift
RESOLVE_SCRIPT := flow/resolve_constraints.tcl

# the files that each level's mode constraints source beside them
HANDOFF_SHARED_SDC_mcs_slice := mcs_partition.sdc mcs_boundary.sdc
HANDOFF_SHARED_SDC_mcs_collector := mcs_partition.sdc mcs_boundary.sdc
HANDOFF_SHARED_SDC_mcs_top := mcs_top.sdc mcs_boundary.sdc
mode_sdc = $(foreach file,$(addprefix $(1)_,$(addsuffix .sdc,$(MODES))) $(HANDOFF_SHARED_SDC_$(1)),constraints/$(file))

# Liberty of level folder $(1) at corner $(2): the cells, and the memories
# or, at the top, the partitions' views that its layout was timed with
resolve_views = $(if $(filter eco/%,$(1)),$(ECO_VIEWS),$(BUILD))
resolve_libs = $(CELL_LIBS_$(2)) $(if $(filter mcs_top,$(notdir $(1))), \
  $(foreach level,$(PARTITIONS),$(resolve_views)/$(level)/views/$(level)_$(2).lib),$(VIEW_MACRO_LIBS_$(2)_$(notdir $(1))))
resolve_lefs = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(if $(filter mcs_top,$(notdir $(1))), \
  $(foreach level,$(PARTITIONS),$(resolve_views)/$(level)/views/$(level).lef),$(BLOCK_LEFS_$(notdir $(1))))
resolve_run = LEVEL=$(notdir $(1)) MODE=$(2) DEF=$(BUILD)/$(1)/final.def SPEF=$(BUILD)/$(1)/final.spef \
  LEFS="$(call resolve_lefs,$(1))" SLOW_LIBS="$(call resolve_libs,$(1),slow)" FAST_LIBS="$(call resolve_libs,$(1),fast)" \
  $(3) $(RESOLVE_CMD) $(RESOLVE_SCRIPT)

# The stage takes the routed level as it stands, as the hand-off does, so
# its stamp reads the final record and never rebuilds the layout.
$(BUILD)/%/resolved.stamp: FORCE
	@for record in $(BUILD)/$*/final.done $(if $(filter mcs_top,$(notdir $*)),$(foreach level,$(PARTITIONS),$(call resolve_views,$*)/$(level)/views.done)); do \
	  test -f $$record || { echo "resolved constraints: $$record is missing; run the final and views stages first"; exit 1; }; done
	$(call hash_stamp,$(BUILD)/$*/final.done $(call mode_sdc,$(notdir $*)) /opt/signoff/sdc.tcl $(RESOLVE_SCRIPT) \
	  $(filter-out $(CELL_LIBS_slow) $(CELL_LIBS_fast) $(CELL_LEFS),$(call resolve_libs,$*,slow) $(call resolve_libs,$*,fast) $(call resolve_lefs,$*)), \
	  $(RESOLVE_CMD) $(notdir $(CELL_LIBS_slow) $(CELL_LIBS_fast) $(CELL_LEFS)))

$(BUILD)/%/resolved.done: $(BUILD)/%/resolved.stamp
	@rm -rf $(BUILD)/$*/resolved && mkdir -p $(BUILD)/$*/resolved
	@$(foreach mode,$(MODES), \
	  echo "resolved constraints: $* mode $(mode) on $(NUM_CORES) threads"; \
	  $(call resolve_run,$*,$(mode),SDC=constraints/$(notdir $*)_$(mode).sdc \
	    OUT=$(BUILD)/$*/resolved/$(notdir $*)_$(mode).resolved.sdc SLACK=$(BUILD)/$*/resolved/$(mode)_source.txt) \
	    > $(BUILD)/$*/resolved/$(mode)_write.log 2>&1 || { tail -20 $(BUILD)/$*/resolved/$(mode)_write.log; exit 1; }; \
	  $(call resolve_run,$*,$(mode),SDC=$(BUILD)/$*/resolved/$(notdir $*)_$(mode).resolved.sdc \
	    SLACK=$(BUILD)/$*/resolved/$(mode)_read_back.txt) \
	    > $(BUILD)/$*/resolved/$(mode)_read_back.log 2>&1 || { tail -20 $(BUILD)/$*/resolved/$(mode)_read_back.log; exit 1; }; \
	  $(call RESOLVED_SAME,$(BUILD)/$*/resolved/$(mode)_source.txt,$(BUILD)/$*/resolved/$(mode)_read_back.txt,$* $(mode));)
	sha256sum $(BUILD)/$*/resolved/*.resolved.sdc > $@

# Compare the slacks that a resolved file gives with its source's
RESOLVED_SAME = if cmp -s $(1) $(2); then grep -v "^port " $(2) | sed 's/^/resolved constraints: /'; \
  echo "resolved constraints: $(3) read back with the same slacks"; \
  else diff $(1) $(2) || true; echo "FAIL  resolved constraints: $(3) read back with other slacks than its source"; exit 1; fi

.PHONY: $(addprefix resolved-,$(LEVELS)) $(addprefix resolved-comparison-,$(LEVELS)) bad-input-resolved-constraints
$(addprefix resolved-,$(LEVELS)): resolved-%: $(BUILD)/%/resolved.done

# Each resolved file against its source in sessions of one corner, as
# sign-off reads the constraints. There at_mean_arrival takes the register
# nearest the mean at that corner alone, where the resolved file keeps the
# one nearest at both, so port slacks may differ by a little; this reports by
# how much.
RESOLVED_COMPARISON = $(BUILD)/resolved_comparison
$(addprefix resolved-comparison-,$(LEVELS)): resolved-comparison-%: $(BUILD)/%/resolved.done scripts/slack_difference.py
	@mkdir -p $(RESOLVED_COMPARISON)
	@$(foreach mode,$(MODES),$(foreach corner,slow fast,$(foreach form,source resolved, \
	  $(call resolve_run,$*,$(mode),CORNERS=$(corner) \
	    SDC=$(if $(filter source,$(form)),constraints/$*_$(mode).sdc,$(BUILD)/$*/resolved/$*_$(mode).resolved.sdc) \
	    SLACK=$(RESOLVED_COMPARISON)/$*_$(mode)_$(corner)_$(form).txt) \
	    > $(RESOLVED_COMPARISON)/$*_$(mode)_$(corner)_$(form).log 2>&1 \
	    || { tail -20 $(RESOLVED_COMPARISON)/$*_$(mode)_$(corner)_$(form).log; exit 1; };) \
	  python3 scripts/slack_difference.py $(RESOLVED_COMPARISON)/$*_$(mode)_$(corner)_source.txt \
	    $(RESOLVED_COMPARISON)/$*_$(mode)_$(corner)_resolved.txt --label "$* $(mode) $(corner)";))

# The read back must fail on a resolved file of the routed slice whose
# inputs count 50 ps less from their reference pin than its source's.
RESOLVED_BAD = $(BAD_INPUTS)/resolved_constraints
RESOLVED_BAD_RUN = ( $(call resolve_run,mcs_slice,func,SDC=$(RESOLVED_BAD)/mcs_slice_func.resolved.sdc \
  SLACK=$(RESOLVED_BAD)/func_read_back.txt) > $(RESOLVED_BAD)/read_back.log 2>&1 \
  && $(call RESOLVED_SAME,$(BUILD)/mcs_slice/resolved/func_source.txt,$(RESOLVED_BAD)/func_read_back.txt,mcs_slice func) )
bad-input-resolved-constraints:
	@mkdir -p $(RESOLVED_BAD)
	@test -f $(BUILD)/mcs_slice/resolved/mcs_slice_func.resolved.sdc || { echo "bad input: run make resolved-mcs_slice first"; exit 1; }
	@awk '/^set_input_delay/ && / -max / {$$2 = sprintf("%.4f", $$2 - 50)} {print}' \
	  $(BUILD)/mcs_slice/resolved/mcs_slice_func.resolved.sdc > $(RESOLVED_BAD)/mcs_slice_func.resolved.sdc
	$(call expect_failure,resolved_constraints,$(RESOLVED_BAD_RUN),FAIL  resolved constraints: mcs_slice func read back with other slacks than its source)

# ---------------------------------------------------------------- hand-off

# One revision's views of every level for chip integration: GDS, LEF,
# Liberty at SS, TT and FF, netlist, SPEF, the flattened final constraints,
# each mode's resolved constraints in constraints/, and each mode's
# constraints as written, with the files they source, in constraints/source/
# for reference. The hand-off takes the views as they stand, so run the
# views stage of every level first; it writes the resolved constraints when
# their inputs have changed. HANDOFF_REVISION=eco takes the ECO's results in
# build/eco/.
HANDOFF_REVISION ?= base
HANDOFF_DIR = $(BUILD)/handoff/$(HANDOFF_REVISION)

# views of level $(1) in each revision, and the flow records they must match
HANDOFF_LEVEL_base = $(BUILD)/$(1)
HANDOFF_LAYOUT_base = $(BUILD)/$(1)/final
HANDOFF_VIEWS_base = $(BUILD)/$(1)/views/$(1)
HANDOFF_RECORDS_base = $(BUILD)/$(1)/final.done $(BUILD)/$(1)/views.done $(BUILD)/$(1)/resolved.done
HANDOFF_SDC_base = constraints
# The revision eco changes the slice and the top's views; its collector is
# the base's.
HANDOFF_LEVEL_eco = $(if $(filter mcs_collector,$(1)),$(BUILD)/$(1),$(BUILD)/eco/$(1))
HANDOFF_LAYOUT_eco = $(call HANDOFF_LEVEL_eco,$(1))/final
HANDOFF_VIEWS_eco = $(call HANDOFF_LEVEL_eco,$(1))/views/$(1)
HANDOFF_RECORDS_eco = $(foreach record,final views resolved,$(call HANDOFF_LEVEL_eco,$(1))/$(record).done)
HANDOFF_SDC_eco = constraints

# source=target pairs of level $(1)
handoff_level = $(call HANDOFF_LEVEL_$(HANDOFF_REVISION),$(1))
handoff_layout = $(call HANDOFF_LAYOUT_$(HANDOFF_REVISION),$(1))
handoff_views = $(call HANDOFF_VIEWS_$(HANDOFF_REVISION),$(1))
handoff_sdc = $(HANDOFF_SDC_$(HANDOFF_REVISION))
handoff_pairs = $(foreach kind,gds v spef sdc,$(handoff_layout).$(kind)=$(1).$(kind)) \
  $(handoff_views).lef=$(1).lef $(foreach corner,$(VIEW_CORNERS),$(handoff_views)_$(corner).lib=$(1)_$(corner).lib) \
  $(foreach mode,$(MODES),$(handoff_level)/resolved/$(1)_$(mode).resolved.sdc=constraints/$(1)_$(mode).resolved.sdc) \
  $(foreach file,$(1)_func.sdc $(1)_shift.sdc $(HANDOFF_SHARED_SDC_$(1)),$(handoff_sdc)/$(file)=constraints/source/$(file))

# Each shipped constraint file is read in a session of each corner alone,
# on the level's netlist, with the cells and blocks of that corner; the
# manifest fails on a file that stops or warns there.
CORNER_READ_CMD = sta -no_init -exit
HANDOFF_READS = $(BUILD)/handoff/corner_reads_$(HANDOFF_REVISION)
handoff_sdc_files = $(1).sdc $(foreach mode,$(MODES),constraints/$(1)_$(mode).resolved.sdc constraints/source/$(1)_$(mode).sdc)
handoff_corner_libs = $(CELL_LIBS_$(2)) $(if $(filter mcs_top,$(1)), \
  $(foreach level,$(PARTITIONS),$(3)/$(level)/$(level)_$(2).lib),$(VIEW_MACRO_LIBS_$(2)_$(1)))

# the sessions on hand-off folder $(1), logged into $(2), for levels $(3)
handoff_corner_reads = rm -rf $(2); \
  $(foreach level,$(3),$(foreach file,$(call handoff_sdc_files,$(level)),$(foreach corner,$(FLAT_CORNERS), \
    mkdir -p $(dir $(2)/$(level)/$(file)); \
    LIBS="$(call handoff_corner_libs,$(level),$(corner),$(1))" NETLIST=$(1)/$(level)/$(level).v TOP=$(level) \
    SDC=$(1)/$(level)/$(file) CORNER=$(corner) $(CORNER_READ_CMD) flow/read_constraints.tcl \
      > $(2)/$(level)/$(file).$(corner).log 2>&1 || true;)))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call handoff_level,$(level))/resolved.done)
	@if [ -z "$(call handoff_layout,x)" ]; then echo "handoff: no revision $(HANDOFF_REVISION), only base and eco"; exit 1; fi
	@echo "handoff: revision $(HANDOFF_REVISION) into $(HANDOFF_DIR)"
	@rm -rf $(HANDOFF_DIR)
	@$(foreach level,$(LEVELS), \
	  mkdir -p $(HANDOFF_DIR)/$(level)/constraints/source; \
	  missing=0; for pair in $(call handoff_pairs,$(level)); do \
	    if [ -f $${pair%%=*} ]; then cp $${pair%%=*} $(HANDOFF_DIR)/$(level)/$${pair#*=}; \
	    else echo "handoff: $${pair%%=*} is missing"; missing=$$((missing + 1)); fi; \
	  done; echo "handoff: $(level) copied, $$missing files missing";)
	@$(call handoff_corner_reads,$(HANDOFF_DIR),$(HANDOFF_READS),$(LEVELS))
	@python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --revision $(HANDOFF_REVISION) --level $(LEVELS) \
	  --corner-reads $(HANDOFF_READS) \
	  --record $(foreach level,$(LEVELS),$(addprefix $(level)=,$(call HANDOFF_RECORDS_$(HANDOFF_REVISION),$(level)))) \
	  --output $(HANDOFF_DIR)/manifest.txt

# ---------------------------------------------------------------- sign-off

# make signoff rebuilds both revisions from the committed files: every level
# of the base to GDS, then the revision eco's slice by its ECO on the base's
# routed slice and its top on the base's layout. It judges the three
# partitions side by side (about 25 minutes and 12 to 18 GB each at 4
# cores), then the two tops, which read their partitions' reports, each into
# its own folder, and then runs the project's own checks on the routed levels
# of each revision. Every level and check is judged even after one fails, and
# the target fails at the end. make signoff-base and make signoff-eco judge
# one revision.
SIGNOFF_RUNS := $(BUILD)/signoff_runs
SIGNOFF_JOBS ?= 4
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

# the floorplan and scan targets, held on each placed level as in CI
# (a partition's feed points are held to the top's M7 straps over it, from the
# top's floorplan and grid)
FLOORPLAN_TOP_GRID = --top-grid $(BUILD)/mcs_top/floorplan.json $(BUILD)/mcs_top/floorplan_grid.tcl flow/pdn_top.tcl
CELL_LEFS := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOORPLAN_CHECK_mcs_slice = --def $(BUILD)/mcs_slice/placed.def --lef $(CELL_LEFS) $(MEMORY_LEFS) \
  --settings flow/mcs_slice/config.mk flow/common.mk --config signoff/mcs_slice.toml $(FLOORPLAN_TOP_GRID) \
  --checks utilization,keepouts,pins,macros,scan,layers,feeds,landings
FLOORPLAN_CHECK_mcs_collector = --def $(BUILD)/mcs_collector/placed.def --lef $(CELL_LEFS) \
  --settings flow/mcs_collector/config.mk flow/common.mk --config signoff/mcs_collector.toml $(FLOORPLAN_TOP_GRID) \
  --checks utilization,pins,scan,layers,feeds,landings
FLOORPLAN_CHECK_mcs_top = --floorplan $(BUILD)/mcs_top/floorplan.json --settings flow/mcs_top/config.mk flow/common.mk \
  --config signoff/mcs_top.toml --top-grid $(BUILD)/mcs_top/floorplan.json $(BUILD)/mcs_top/floorplan_grid.tcl \
  flow/pdn_top.tcl --checks channels,layers,landings,bands

# Flat timing across the levels, one mode and corner to a session: every
# level's final netlist, each partition's parasitics on its own instances, and
# the top's constraints of the mode. The memories have only a typical view,
# which stands in at both corners. The scan chains cross the partitions'
# boundaries, so the shift mode is timed flat too, with its own periods and
# port budgets, and each mode's scan_en value is checked in the constraints
# read. Note that the scan flops' check arcs do not depend on scan_en, so
# the chains' hold is timed in both modes.
FLAT_TIMING ?= $(BUILD)/flat_timing

# where the own checks read each routed level; the revision eco points the
# slice and the top at its own
$(foreach level,$(LEVELS),$(eval LEVEL_OUT_$(level) ?= $$(BUILD)/$(level)))
FLAT_CORNERS := slow fast
FLAT_SDC_func = $(SDC_mcs_top)
FLAT_SDC_shift = constraints/mcs_top_shift.sdc
FLAT_CASE_func := scan_en=0
FLAT_CASE_shift := scan_en=1
FLAT_CLASSES := register_D register_SI clock_gate_ENA memory_input output_port
FLAT_TIMING_RUN = MODE=$(2) MODE_CASE="$(FLAT_CASE_$(2))" REQUIRED_CLASSES="$(FLAT_CLASSES)" \
  CORNER=$(1) LIBS="$(CELL_LIBS_$(1))" TYPICAL_LIBS="$(MEMORY_LIBS)" TOP=mcs_top \
  LEVEL_DIRS="$(foreach level,$(LEVELS),$(LEVEL_OUT_$(level)))" SDC=$(FLAT_SDC_$(2)) OUT=$(FLAT_TIMING)/$(2)_$(1) \
  $(FLAT_TIMING_CMD) scripts/flat_timing.tcl

# SLVT share, at most the specification's 35% of the cells at each level
SLVT_LIMIT := 35
LEVEL_LEFS = $(CELL_LEFS) $(MEMORY_LEFS) $(BLOCK_LEFS_mcs_top)
SLVT_SHARE_RUN = python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) --lef $(LEVEL_LEFS) \
  --level $(foreach level,$(LEVELS),$(level)=$(LEVEL_OUT_$(level))/final.def)

# Each partition's utilization and the top's channels, held to the plan. The
# clock tree, hold buffers and repairs add up to 6 points to the outline's
# 52% and 50% (4.7 and 4.1 in the routed runs of 12-20 10:02 and 10:04).
ROUTED_UTILIZATION_ALLOWANCE := 6
UTILIZATION_RUN = python3 scripts/utilization.py --lef $(LEVEL_LEFS) --allowance $(ROUTED_UTILIZATION_ALLOWANCE) \
  --partition $(foreach level,$(PARTITIONS),$(level)=$(LEVEL_OUT_$(level))/final.def) --top $(LEVEL_OUT_mcs_top)/final.def

# The slice's decision loop keeps at least 60 ps of setup at SS after
# routing, the room that the aged-first revision needs.
LOOP_SLACK_MIN := 60
LOOP_TIMING_RUN = LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" \
  ODB=$(BUILD)/mcs_slice/orfs/results/asap7/mcs_slice/base/6_final.odb SDC=$(BUILD)/mcs_slice/final.sdc \
  SPEF=$(BUILD)/mcs_slice/final.spef OUT=$(BUILD)/loop_timing/$(2).txt LOOP_SLACK_MIN=$(1) \
  $(FLAT_TIMING_CMD) scripts/loop_timing.tcl

# The own checks that follow the levels' runs, each with its command
OWN_CHECKS := $(addprefix flat_timing_,$(FLAT_CORNERS)) $(addprefix flat_timing_shift_,$(FLAT_CORNERS)) slvt_share utilization
OWN_CHECK_flat_timing_slow = $(call FLAT_TIMING_RUN,slow,func)
OWN_CHECK_flat_timing_fast = $(call FLAT_TIMING_RUN,fast,func)
OWN_CHECK_flat_timing_shift_slow = $(call FLAT_TIMING_RUN,slow,shift)
OWN_CHECK_flat_timing_shift_fast = $(call FLAT_TIMING_RUN,fast,shift)
OWN_CHECK_slvt_share = $(SLVT_SHARE_RUN)
OWN_CHECK_utilization = $(UTILIZATION_RUN)
OWN_CHECKS += loop_timing
OWN_CHECK_loop_timing = $(call LOOP_TIMING_RUN,$(LOOP_SLACK_MIN),paths)

SIGNOFF_TOP_JOBS ?= 6

# one level's sign-off run and its floorplan check; $(1) level, $(2) cores
signoff_level = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/$(1) \
  > $(SIGNOFF_RUNS)/$(1).log 2>&1 || echo $(1) >> $(SIGNOFF_RUNS)/failed; \
  python3 scripts/check_floorplan.py $(1) $(FLOORPLAN_CHECK_$(1)) \
  > $(SIGNOFF_RUNS)/$(1).floorplan.log 2>&1 || echo floorplan_$(1) >> $(SIGNOFF_RUNS)/failed

# the own checks of one revision: $(1) the list of checks, $(2) the prefix of
# each command's variable, $(3) the prefix of its log
run_own_checks = $(foreach check,$(1), \
	  echo "own check: $(3)$(check)"; \
	  $($(2)$(check)) > $(SIGNOFF_RUNS)/$(3)$(check).log 2>&1 || failed="$$failed $(3)$(check)"; \
	  tail -1 $(SIGNOFF_RUNS)/$(3)$(check).log;)

SIGNOFF_BASE_BUILT = $(addprefix final-,$(LEVELS)) $(addprefix views-,$(LEVELS))

signoff-base: $(SIGNOFF_BASE_BUILT)
	@if [ "$(BUILD)" != build ]; then echo "sign-off: the configurations read build/, not $(BUILD)"; exit 1; fi
	@mkdir -p $(SIGNOFF_RUNS) && rm -f $(SIGNOFF_RUNS)/failed && touch $(SIGNOFF_RUNS)/failed
	@echo "sign-off: $(PARTITIONS) side by side"
	@$(foreach level,$(PARTITIONS),( $(call signoff_level,$(level),$(SIGNOFF_JOBS)) ) & ) wait
	@echo "sign-off: mcs_top"
	@$(call signoff_level,mcs_top,$(SIGNOFF_TOP_JOBS))
	@$(foreach level,$(LEVELS),echo "sign-off: $$(tail -1 $(SIGNOFF_RUNS)/$(level).log)"; \
	  echo "floorplan check: $(level): $$(tail -1 $(SIGNOFF_RUNS)/$(level).floorplan.log)";)
	@failed="$$(tr '\n' ' ' < $(SIGNOFF_RUNS)/failed)"; \
	$(call run_own_checks,$(OWN_CHECKS),OWN_CHECK_,) \
	if [ -n "$${failed// }" ]; then echo "sign-off: failed at $$failed"; exit 1; fi; \
	echo "sign-off: every level and every own check passed"

# Sign-off's netlist simulation of the top alone, on the routed levels as
# they stand: every bench run on the synthesized and the final netlist, from
# three random starts and from all ones. Run it, and make gatesim-top-eco,
# beside the bench, coverage and mutant checks before a bench change lands.
GATESIM_RUNS := $(BUILD)/gatesim_runs

gatesim_top = mkdir -p $(GATESIM_RUNS); echo "gatesim: $(1), log in $(GATESIM_RUNS)/$(1).log"; \
  status=0; signoff run signoff/$(1).toml --only gatesim -j $(SIGNOFF_JOBS) --out $(GATESIM_RUNS)/$(1) \
  > $(GATESIM_RUNS)/$(1).log 2>&1 || status=$$?; grep -v "^signoff [0-9]" $(GATESIM_RUNS)/$(1).log; exit $$status

.PHONY: gatesim-top
gatesim-top: $(SIGNOFF_BASE_BUILT)
	@if [ "$(BUILD)" != build ]; then echo "gatesim: the configurations read build/, not $(BUILD)"; exit 1; fi
	@$(call gatesim_top,mcs_top)

# Run the own checks alone, on the levels as they stand
flat-timing: $(addprefix flat-timing-,$(FLAT_CORNERS)) $(addprefix flat-timing-shift-,$(FLAT_CORNERS))

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%:
	@mkdir -p $(FLAT_TIMING)
	@set -o pipefail; $(call FLAT_TIMING_RUN,$*,func) 2>&1 | grep -v "^read \|^wrote " | tee $(FLAT_TIMING)/func_$*.log

$(addprefix flat-timing-shift-,$(FLAT_CORNERS)): flat-timing-shift-%:
	@mkdir -p $(FLAT_TIMING)
	@set -o pipefail; $(call FLAT_TIMING_RUN,$*,shift) 2>&1 | grep -v "^read \|^wrote " | tee $(FLAT_TIMING)/shift_$*.log

loop-timing:
	@$(call LOOP_TIMING_RUN,$(LOOP_SLACK_MIN),paths) 2>&1 | grep "^loop timing\|^FAIL"

# The loop's check must fail where the loop keeps less than it needs: the
# routed slice judged against a need of 500 ps.
bad-input-loop-timing:
	@mkdir -p $(BAD_INPUTS)
	$(call expect_failure,loop_timing,$(call LOOP_TIMING_RUN,500,bad_input),FAIL  the decision loop keeps)

slvt-share:
	@mkdir -p $(BUILD)/slvt_share
	@$(SLVT_SHARE_RUN) 2>&1 | tee $(BUILD)/slvt_share/report.txt

utilization:
	@mkdir -p $(BUILD)/utilization
	@$(UTILIZATION_RUN) 2>&1 | tee $(BUILD)/utilization/report.txt

# Cells of each routed level by class, against its synthesized netlist
CELL_CLASSES_RUN = python3 scripts/cell_classes.py --level $(foreach level,$(LEVELS),$(level)=$(BUILD)/$(level)) \
  --copies mcs_slice=4 --blocks fakeram_256x64 fakeregfile_128x64 $(PARTITIONS) --runs $(BUILD)/flow_runs.txt --lef $(CELL_LEFS)

cell-classes:
	$(CELL_CLASSES_RUN) --out runs/cell_classes.rst

# Power by group of each level against an earlier sign-off run, which
# POWER_BEFORE names (its folder of level reports); it fails where a level's
# power rises.
POWER_BEFORE ?=
power-groups:
	@test -n "$(POWER_BEFORE)" || { echo "power groups: give POWER_BEFORE=FOLDER, an earlier run's sign-off folder"; exit 1; }
	@python3 scripts/power_groups.py --before $(POWER_BEFORE) --after $(SIGNOFF_RUNS) --level $(LEVELS) mcs_slice_eco mcs_top_eco

# The collector's cells and slack by structure: the synthesized netlist, then
# the final netlist with the endpoint slack of its sign-off run and the slack
# of the paths that leave each structure.
COLLECTOR_TIMING ?= $(SIGNOFF_RUNS)/mcs_collector/timing/func
collector-breakdown: $(BUILD)/mcs_collector/synth.v
	@python3 scripts/collector_breakdown.py $< --lib $(SLOW_CELL_LIBS)
	@python3 scripts/collector_breakdown.py $(BUILD)/mcs_collector/final.v --lib $(SLOW_CELL_LIBS) \
	  --slack $(COLLECTOR_TIMING)/SS/sta.tsv --hold-slack $(COLLECTOR_TIMING)/FF/sta.tsv
	@set -o pipefail; LIBS="$(SLOW_CELL_LIBS)" NETLIST=$(BUILD)/mcs_collector/final.v SDC=$(BUILD)/mcs_collector/final.sdc \
	  SPEF=$(BUILD)/mcs_collector/final.spef $(FLAT_TIMING_CMD) scripts/collector_slack.tcl 2>&1 | grep "^slack from"

# Hold buffers that a level's clock-tree repair takes at a trial margin in
# ps (make margin-trial-mcs_top MARGIN=0): its hold buffers are taken out of
# the saved stage and hold is repaired again, in a session that writes
# nothing back.
MARGIN ?= 0
$(addprefix margin-trial-,$(LEVELS)): margin-trial-%:
	@mkdir -p $(BUILD)/margin_trial
	@set -o pipefail; LEVEL=$* MARGIN=$(MARGIN) HOLD_BUFFERS='hold*' ODB=$(ORFS_RESULTS)/4_1_cts.odb SDC=$(ORFS_RESULTS)/4_cts.sdc \
	  SLOW_LIBS="$(CELL_LIBS_slow) $(VIEW_MACRO_LIBS_slow_$*)" FAST_LIBS="$(CELL_LIBS_fast) $(VIEW_MACRO_LIBS_fast_$*)" \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" RC_TCL=$(KIT_DIR)/setRC.tcl \
	  $(PNR_CMD) scripts/margin_trial.tcl 2>&1 | tee $(BUILD)/margin_trial/$*_$(MARGIN).log | grep "^margin trial\|^FAIL"

# Every scan hop of a level at FF, with its clock leaves and hold buffers, on
# the routed level (HOPS_STAGE=final) or after the clock tree's repair
# (HOPS_STAGE=cts, on placement estimates)
HOPS_STAGE ?= final
HOPS_ODB_final = $(ORFS_RESULTS)/6_final.odb
HOPS_SDC_final = $(BUILD)/$*/final.sdc
HOPS_SPEF_final = $(BUILD)/$*/final.spef
HOPS_ODB_cts = $(ORFS_RESULTS)/4_1_cts.odb
HOPS_SDC_cts = $(ORFS_RESULTS)/4_cts.sdc
HOPS_SPEF_cts =
$(addprefix scan-hops-,$(LEVELS)): scan-hops-%:
	@mkdir -p $(BUILD)/scan_hops
	@set -o pipefail; ODB=$(HOPS_ODB_$(HOPS_STAGE)) SDC=$(HOPS_SDC_$(HOPS_STAGE)) SPEF=$(HOPS_SPEF_$(HOPS_STAGE)) \
	  SLOW_LIBS="$(CELL_LIBS_slow) $(VIEW_MACRO_LIBS_slow_$*)" FAST_LIBS="$(CELL_LIBS_fast) $(VIEW_MACRO_LIBS_fast_$*)" \
	  RC_TCL=$(KIT_DIR)/setRC.tcl OUT=$(BUILD)/scan_hops/$*_$(HOPS_STAGE).tsv \
	  $(PNR_CMD) scripts/scan_hops.tcl 2>&1 | tee $(BUILD)/scan_hops/$*_$(HOPS_STAGE).log | grep "^scan hops\|^FAIL"

# Each own check must fail on its bad input in tests/cases and print every
# expected message. A message is part of a line, and | parts the messages.
BAD_INPUTS := $(BUILD)/bad_inputs
define expect_failure
	@echo "bad input: $(1)"
	@if $(2) > $(BAD_INPUTS)/$(1).log 2>&1; then cat $(BAD_INPUTS)/$(1).log; echo "bad input: $(1) passed"; exit 1; fi
	@grep "^FAIL" $(BAD_INPUTS)/$(1).log; missing=0; IFS='|' read -ra lines <<< '$(3)'; \
	  for line in "$${lines[@]}"; do grep -qF -- "$$line" $(BAD_INPUTS)/$(1).log \
	    || { echo "bad input: $(1) failed without saying: $$line"; missing=1; }; done; \
	  [ $$missing -eq 0 ] && echo "bad input: $(1) failed for the expected reasons"
endef

FLAT_TIMING_CASE := tests/cases/flat_timing
BAD_FLAT_TIMING = MODE=func MODE_CASE= REQUIRED_CLASSES= CORNER=slow LIBS="$(CELL_LIBS_slow)" TYPICAL_LIBS= TOP=late_top \
  LEVEL_DIRS="$(FLAT_TIMING_CASE)/late_top $(FLAT_TIMING_CASE)/late_part" SDC=$(FLAT_TIMING_CASE)/late_top.sdc \
  OUT=$(BAD_INPUTS)/flat_timing $(FLAT_TIMING_CMD) scripts/flat_timing.tcl
# a scan chain into a partition whose flop is clocked late, in shift mode
# with its own constraints, then with the functional ones by mistake and a
# clock gate asked of a design that has none
BAD_FLAT_TIMING_SHIFT = MODE=shift MODE_CASE=scan_en=1 REQUIRED_CLASSES="register_SI output_port $(2)" \
  CORNER=fast LIBS="$(CELL_LIBS_fast)" TYPICAL_LIBS= TOP=skew_top \
  LEVEL_DIRS="$(FLAT_TIMING_CASE)/skew_top $(FLAT_TIMING_CASE)/skew_part" SDC=$(FLAT_TIMING_CASE)/skew_top_$(1).sdc \
  OUT=$(BAD_INPUTS)/flat_timing_shift_$(1) $(FLAT_TIMING_CMD) scripts/flat_timing.tcl
CELL_CLASSES_CASE := tests/cases/cell_classes
BAD_CELL_CLASSES_ROLE = python3 scripts/cell_classes.py --level tiny=$(CELL_CLASSES_CASE)/unknown_role
BAD_CELL_CLASSES_COUNT = python3 scripts/cell_classes.py --level tiny=$(CELL_CLASSES_CASE)/miscounted \
  --runs $(CELL_CLASSES_CASE)/miscounted/flow_runs.txt
BAD_CELL_CLASSES_LOOP = python3 scripts/cell_classes.py --level tiny=$(CELL_CLASSES_CASE)/hold_loop
BAD_POWER_GROUPS = python3 scripts/power_groups.py --before tests/cases/power_groups/before \
  --after tests/cases/power_groups/after --level tiny
BAD_SLVT_SHARE = python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) --lef $(CELL_LEFS) \
  --level mcs_collector=tests/cases/slvt_share/slvt_heavy.def
BAD_UTILIZATION = python3 scripts/utilization.py --lef $(CELL_LEFS) tests/cases/utilization/partitions.lef --allowance $(ROUTED_UTILIZATION_ALLOWANCE) \
  --partition mcs_slice=tests/cases/utilization/crowded_slice.def --top tests/cases/utilization/narrow_channel_top.def

BAD_HANDOFF = $(call handoff_corner_reads,tests/cases/handoff,$(BAD_INPUTS)/handoff_reads,mcs_slice) \
  python3 scripts/handoff_manifest.py tests/cases/handoff --revision bad --level mcs_slice \
  --corner-reads $(BAD_INPUTS)/handoff_reads \
  --record mcs_slice=tests/cases/handoff/final.done --output $(BAD_INPUTS)/handoff_manifest.txt
# a hand-off whose one fault is a resolved file that reads a file outside it
BAD_HANDOFF_OUTSIDE = python3 scripts/handoff_manifest.py tests/cases/handoff_outside --revision outside --level mcs_slice \
  --output $(BAD_INPUTS)/handoff_outside_manifest.txt

# a chain that enters both its clock leaves twice and leaves a flop off
BAD_SCAN_ORDER = python3 scripts/check_floorplan.py mcs_slice --def tests/cases/floorplan/scan_order.def --lef $(CELL_LEFS) \
  --checks scan,order

# a GDS stream whose library date record holds 20 bytes, not 24
BAD_GDS_DATES = printf '\000\006\000\002\002\130\000\030\001\002%020d\000\004\004\000' 0 > $(BAD_INPUTS)/short_date.gds \
  && python3 scripts/gds_dates.py $(BAD_INPUTS)/short_date.gds $(BAD_INPUTS)/short_date_fixed.gds

check-bad-inputs: bad-inputs-scripts

# the scripts' own bad inputs, which need no build
bad-inputs-scripts:
	@mkdir -p $(BAD_INPUTS)
	$(call expect_failure,flat_timing,$(BAD_FLAT_TIMING),FAIL  the net driven by u_part/u_inv2/Y has loads but no parasitics|FAIL  setup through the inputs of u_part at slow)
	$(call expect_failure,flat_timing_shift,$(call BAD_FLAT_TIMING_SHIFT,shift),FAIL  hold at fast: worst slack -51.4 ps|FAIL  hold through the inputs of u_part at fast: worst slack -51.4 ps, 1 violating endpoint)
	$(call expect_failure,flat_timing_shift_mode,$(call BAD_FLAT_TIMING_SHIFT,func,clock_gate_ENA),FAIL  scan_en is held at 0 in the constraints read, where the shift mode holds it at 1|FAIL  hold at fast times no endpoint of the class clock gate ENA)
	$(call expect_failure,cell_classes_role,$(BAD_CELL_CLASSES_ROLE),FAIL  tiny: unparsed instance name mystery7 (BUFx2_ASAP7_75t_R), in no role)
	$(call expect_failure,cell_classes_count,$(BAD_CELL_CLASSES_COUNT),FAIL  tiny: 3 cells as routed, where the final run in the run table reports 4)
	$(call expect_failure,cell_classes_loop,$(BAD_CELL_CLASSES_LOOP),FAIL  tiny: hold buffer hold1 feeds itself)
	$(call expect_failure,power_groups,$(BAD_POWER_GROUPS),FAIL  power: tiny rises from 3.500 to 3.700 mW)
	$(call expect_failure,slvt_share,$(BAD_SLVT_SHARE),FAIL  mcs_collector: 40.0% of its cells are SLVT)
	$(call expect_failure,utilization,$(BAD_UTILIZATION),FAIL  utilization: mcs_slice fills 61.1% of its|FAIL  channels: east strip is 13.000 um wide in the final top (at most 12)|FAIL  channels: slice 1 to 2 is 8.640 um wide in the final top)
	$(call expect_failure,scan_order,$(BAD_SCAN_ORDER),FAIL  order: chain 0 crosses between clock leaves 3 times over 2 leaves, 2 leaves in more than one run, such as clock_a entered 2 times|FAIL  scan: 1 scan flops are on no chain, such as flop_b2)
	$(call expect_failure,gds_dates,$(BAD_GDS_DATES),FAIL  $(BAD_INPUTS)/short_date.gds: BGNLIB at byte 6 holds 20 bytes, not 24)
	$(call expect_failure,handoff,$(BAD_HANDOFF),FAIL  mcs_slice: mcs_slice.lef (lef) is missing|FAIL  mcs_slice: mcs_slice_typical.lib (lib_typical) is empty|FAIL  mcs_slice: mcs_slice_fast.lib is not the library mcs_slice_fast|FAIL  mcs_slice: mcs_slice_fast.lib has nominal voltage 0.63|FAIL  mcs_slice: mcs_slice.gds does not start with a GDS header record|FAIL  mcs_slice: constraints/source/mcs_slice_func.sdc sources constraints/source/mcs_partition.sdc|FAIL  mcs_slice: mcs_slice.v differs from the file that|FAIL  mcs_slice: notes.txt is not a view of the hand-off|FAIL  mcs_slice: constraints/mcs_slice_func.resolved.sdc (sdc_func) is missing|FAIL  mcs_slice: constraints/mcs_slice_shift.resolved.sdc line 4 runs source|FAIL  mcs_slice: constraints/mcs_slice_shift.resolved.sdc line 5 calls at_mean_arrival|FAIL  mcs_slice: constraints/mcs_slice_shift.resolved.sdc line 6 calls [expr], which is no standard SDC command|FAIL  mcs_slice: constraints/mcs_slice_shift.resolved.sdc line 7 uses the Tcl variable output_share|FAIL  mcs_slice: constraints/mcs_slice_shift.resolved.sdc line 8 sets a port delay without a number|FAIL  mcs_slice: constraints/mcs_slice_shift.resolved.sdc defines no clock core_clk|FAIL  mcs_slice: mcs_slice.sdc does not read cleanly at the fast corner alone: FAIL  tests/cases/handoff/mcs_slice/mcs_slice.sdc does not read at the fast corner alone: Error 115: mcs_slice.sdc line 3, library)
	$(call expect_failure,handoff_outside,$(BAD_HANDOFF_OUTSIDE),FAIL  mcs_slice: constraints/mcs_slice_func.resolved.sdc line 5 reads /somewhere/outside.tcl, outside the hand-off|handoff: revision outside: 16 passed, 1 failed)

# ---------------------------------------------------------------- pictures

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).png)

# Pictures of the routed levels for the documents, small enough to commit
routed-pictures: $(foreach level,$(LEVELS),doc/images/$(level).png)

doc/images/%.png: $(BUILD)/%/final.done flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*/final.def PNG=$@ PICTURE_WIDTH=700 \
	LEFS="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BLOCK_LEFS_$*)" \
	  $(OPENROAD_DRAW_EXE) -exit -no_init flow/picture.tcl > $(BUILD)/$*/routed_picture.log 2>&1 || { tail -20 $(BUILD)/$*/routed_picture.log; exit 1; }
	@grep "^picture:" $(BUILD)/$*/routed_picture.log
	@convert $@ -colors 32 $@

$(BUILD)/%.png: $$(dir $$@)place.done flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$(dir $@)placed.def PNG=$@ PICTURE_WIDTH=1200 \
	LEFS="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BLOCK_LEFS_$(notdir $(@D)))" \
	  $(OPENROAD_DRAW_EXE) -exit -no_init flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@grep "^picture:" $(@D)/picture.log

# ---------------------------------------------------------------- CI

# Synthesis, floorplan, grid, scan swap and global placement of the slice,
# held to its constraints and supplies. ci-equivalence then proves the
# placed netlist equal to the RTL.
CI_LEVEL := mcs_slice
ci-place: $(BUILD)/$(CI_LEVEL)/floorplan.done
	$(MAKE) --no-print-directory ci-place-$(CI_LEVEL)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence-$(CI_LEVEL)

ci-place-%:
	rm -f $(ORFS_RESULTS)/3_* $(BUILD)/$*/place.done
	@echo "global placement: $* on $(NUM_CORES) threads"
	@$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb > $(BUILD)/$*/ci_place.log 2>&1 || { tail -30 $(BUILD)/$*/ci_place.log; exit 1; }
	@LEVEL_DIR=$(PROJECT_DIR)/$(BUILD)/$* ODB=$(ORFS_RESULTS)/3_3_place_gp.odb SDC=$(PROJECT_DIR)/$(SDC_$*) \
	LIBS="$(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS_$*)" \
	  $(PNR_CMD) flow/check_place.tcl 2>&1 | tee $(BUILD)/$*/check_place.log

# The placed slice on through its clock tree, where the chains are stitched
# again in clock tree order (def/4_cts.def), for CI's scan order check
ci-clock-tree:
	$(MAKE) --no-print-directory ci-clock-tree-$(CI_LEVEL)

ci-clock-tree-%:
	@echo "clock tree: $* on $(NUM_CORES) threads"
	@$(ORFS) $(ORFS_RESULTS)/4_1_cts.odb > $(BUILD)/$*/ci_cts.log 2>&1 || { tail -30 $(BUILD)/$*/ci_cts.log; exit 1; }
	@grep "^scan order:\|^report: cts " $(BUILD)/$*/ci_cts.log

# Prove the stitched netlist equal to the RTL, with scan_en held at 0 and
# scan_out taken off both sides; EQ_NETLIST=$(BUILD)/LEVEL/final.v proves the
# routed level.
EQ_DIR = $(realpath $(BUILD))/$*/equivalence
EQ_NETLIST ?= $(BUILD)/$*/placed_gp.v
equivalence-%:
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	@$(SYNTH_REF_CMD) --top $* $(addprefix --lib ,$(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS_$*)) --remove-port scan_out \
	  -o $(EQ_DIR)/inputs/reference.v $(RTL) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	@python3 scripts/drop_ports.py $(EQ_NETLIST) $* scan_out $(EQ_DIR)/inputs/netlist.v
	@cp -r $(BUILD)/$*/stages $(EQ_DIR)/inputs/stages
	@python3 $(EQ_JOB_SCRIPT) --top $* --reference inputs/reference.v --netlist inputs/netlist.v \
	  --hints inputs/stages --clock core_clk --constant scan_en=0 --libs $(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS_$*) \
	  --wall 1500 --threads $(NUM_CORES) > $(EQ_DIR)/job.yaml
	@echo "equivalence: $* ($(EQ_NETLIST)) against the RTL"
	@status=0; cd $(EQ_DIR) && $(EQ_CMD) job.yaml > check.log 2>&1 || status=$$?; tail -5 $(EQ_DIR)/check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $* failed with exit $$status"; exit 1; fi
	@echo "equivalence: $* proved equal to the RTL"

# Prove the routed top equal to the RTL, its partitions compared at their
# pins. The stitched chains feed each partition's scan input from the top's
# own flops, so a copy of the netlist gives it back the RTL's port first.
TOP_EQ_DIR = $(realpath $(BUILD))/mcs_top/equivalence
TOP_SCAN_PINS := u_slice0/scan_in=scan_in[0] u_slice1/scan_in=scan_in[1] u_slice2/scan_in=scan_in[2] \
  u_slice3/scan_in=scan_in[3] u_collector/scan_in=scan_in[4]
TOP_EQ_NETLIST ?= $(BUILD)/mcs_top/final.v
equivalence-top:
	@rm -rf $(TOP_EQ_DIR) && mkdir -p $(TOP_EQ_DIR)/inputs
	@$(SYNTH_REF_CMD) --top mcs_top $(addprefix --lib ,$(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS_mcs_top)) --remove-port scan_out \
	  -o $(TOP_EQ_DIR)/inputs/reference.v $(RTL) > $(TOP_EQ_DIR)/reference.log 2>&1 || { tail -20 $(TOP_EQ_DIR)/reference.log; exit 1; }
	@python3 scripts/rewire_pins.py $(TOP_EQ_NETLIST) $(TOP_EQ_DIR)/rewired.v --pin $(TOP_SCAN_PINS)
	@python3 scripts/drop_ports.py $(TOP_EQ_DIR)/rewired.v mcs_top scan_out $(TOP_EQ_DIR)/inputs/netlist.v
	@cp -r $(BUILD)/mcs_top/stages $(TOP_EQ_DIR)/inputs/stages
	@python3 $(EQ_JOB_SCRIPT) --top mcs_top --reference inputs/reference.v --netlist inputs/netlist.v \
	  --hints inputs/stages --clock core_clk --clock ring_clk --constant scan_en=0 \
	  --libs $(SLOW_CELL_LIBS) $(abspath $(SYNTH_MACRO_LIBS_mcs_top)) --wall 1500 --threads $(NUM_CORES) > $(TOP_EQ_DIR)/job.yaml
	@echo "equivalence: routed mcs_top against the RTL"
	@status=0; cd $(TOP_EQ_DIR) && $(EQ_CMD) job.yaml > check.log 2>&1 || status=$$?; tail -3 $(TOP_EQ_DIR)/check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: mcs_top failed with exit $$status"; exit 1; fi
	@echo "equivalence: routed mcs_top proved equal to the RTL"

# The same proof must fail on a routed top with one flop's data input tied low.
bad-input-equivalence-top:
	@mkdir -p $(BAD_INPUTS)
	@python3 scripts/netlist_fault.py $(BUILD)/mcs_top/final.v $(BAD_INPUTS)/top_tied.v --cell 'SDFH*' --pin D
	@echo "bad input: top_equivalence"
	@if $(MAKE) --no-print-directory equivalence-top TOP_EQ_NETLIST=$(BAD_INPUTS)/top_tied.v \
	  TOP_EQ_DIR=$(realpath $(BUILD))/bad_inputs/top_equivalence > $(BAD_INPUTS)/top_equivalence.log 2>&1; then \
	  echo "bad input: top_equivalence passed"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(BAD_INPUTS)/top_equivalence.log \
	  || { tail -5 $(BAD_INPUTS)/top_equivalence.log; echo "bad input: top_equivalence failed without a difference"; exit 1; }
	@echo "bad input: top_equivalence found the tied flop"

OWN_CHECKS += top_equivalence
OWN_CHECK_top_equivalence = $(MAKE) --no-print-directory equivalence-top

# Prove each routed partition equal to its RTL in full: sign-off's RTL check
# of the slice leaves 6 of its compare points (the drop counters) to random
# cycles. The same proof must fail on a routed slice with one flop's data
# input tied low (CI takes the placed slice's netlist for it).
SLICE_BAD_SOURCE ?= $(BUILD)/mcs_slice/final.v
OWN_CHECKS += slice_equivalence collector_equivalence

# The hand-off of each revision is written by the run that signs it off, so
# that a release's commit builds every file it ships.
OWN_CHECKS += handoff
OWN_CHECK_handoff = $(MAKE) --no-print-directory handoff HANDOFF_REVISION=base
OWN_CHECK_slice_equivalence = $(MAKE) --no-print-directory equivalence-mcs_slice EQ_NETLIST=$(LEVEL_OUT_mcs_slice)/final.v
OWN_CHECK_collector_equivalence = $(MAKE) --no-print-directory equivalence-mcs_collector EQ_NETLIST=$(BUILD)/mcs_collector/final.v

bad-input-equivalence-slice:
	@mkdir -p $(BAD_INPUTS)
	@python3 scripts/netlist_fault.py $(SLICE_BAD_SOURCE) $(BAD_INPUTS)/slice_tied.v --cell 'SDFH*' --pin D
	@echo "bad input: slice_equivalence"
	@if $(MAKE) --no-print-directory equivalence-mcs_slice EQ_NETLIST=$(BAD_INPUTS)/slice_tied.v \
	  EQ_DIR=$(realpath $(BUILD))/bad_inputs/slice_equivalence > $(BAD_INPUTS)/slice_equivalence.log 2>&1; then \
	  echo "bad input: slice_equivalence passed"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(BAD_INPUTS)/slice_equivalence.log \
	  || { tail -5 $(BAD_INPUTS)/slice_equivalence.log; echo "bad input: slice_equivalence failed without a difference"; exit 1; }
	@echo "bad input: slice_equivalence found the tied flop"

# Prove the restructured decision loop equal to the plain one, register by
# register, through both synthesized netlists.
LOOP_EQ_DIR = $(realpath $(BUILD))/equivalence_loop
LOOP_RESTRUCTURED ?= rtl/mcs_slice_decision.sv
LOOP_PLAIN := reference/mcs_slice_decision_plain.sv
equivalence-loop: | $(BUILD)
	@echo "equivalence: $(LOOP_RESTRUCTURED) against $(LOOP_PLAIN)"
	@python3 $(EQ_LOOP_SCRIPT) --work $(LOOP_EQ_DIR) \
	  --plain $(LOOP_PLAIN) --plain-top mcs_slice_decision_plain \
	  --restructured $(LOOP_RESTRUCTURED) --restructured-top mcs_slice_decision \
	  --common rtl/mcs_pkg.sv rtl/mcs_clock_gate.sv --sdc $(SDC_mcs_slice) --libs $(SLOW_CELL_LIBS) \
	  --dont-use "$(DONT_USE)" --synth-cmd "$(SYNTH_CMD)" --ref-cmd "$(SYNTH_REF_CMD)" --check-cmd "$(EQ_CMD)" \
	  --wall 900 --threads $(NUM_CORES)

# The same proof must fail on a restructured loop whose consumed mask also
# takes the usable credits of a slot that is picked for a drop.
bad-input-equivalence-loop: | $(BUILD)
	@mkdir -p $(BAD_INPUTS)
	@echo "bad input: loop_equivalence"
	@if $(MAKE) --no-print-directory equivalence-loop LOOP_RESTRUCTURED=tests/cases/equivalence_loop/mcs_slice_decision.sv \
	  LOOP_EQ_DIR=$(realpath $(BUILD))/bad_inputs/loop_equivalence > $(BAD_INPUTS)/loop_equivalence.log 2>&1; then \
	  echo "bad input: loop_equivalence passed"; exit 1; fi
	@grep -q "registers: Verdict: NOT-EQUIVALENT (exit 1)" $(BAD_INPUTS)/loop_equivalence.log \
	  || { tail -5 $(BAD_INPUTS)/loop_equivalence.log; echo "bad input: loop_equivalence failed without a difference"; exit 1; }
	@echo "bad input: loop_equivalence found the changed gate"

# The collector of release 1.0.1 is kept in reference/ under its own module
# names. The current collector is proved equal to it register by register,
# as the loop is proved equal to its plain logic.
COLLECTOR_EQ_DIR = $(realpath $(BUILD))/equivalence_collector
COLLECTOR_SOURCES ?= rtl/mcs_collector.sv rtl/mcs_collector_destination.sv rtl/mcs_collector_return.sv rtl/mcs_collector_pick.sv
COLLECTOR_101 := reference/mcs_collector_101.sv reference/mcs_collector_101_destination.sv \
  reference/mcs_collector_101_return.sv reference/mcs_collector_101_pick.sv
equivalence-collector: | $(BUILD)
	@echo "equivalence: $(COLLECTOR_SOURCES) against the collector of release 1.0.1"
	@python3 $(EQ_LOOP_SCRIPT) --label collector --work $(COLLECTOR_EQ_DIR) \
	  --plain $(COLLECTOR_101) --plain-top mcs_collector_101 \
	  --restructured $(COLLECTOR_SOURCES) --restructured-top mcs_collector \
	  --common rtl/mcs_pkg.sv rtl/mcs_clock_gate.sv --sdc $(SDC_mcs_collector) --libs $(SLOW_CELL_LIBS) \
	  --dont-use "$(DONT_USE)" --synth-cmd "$(SYNTH_CMD)" --ref-cmd "$(SYNTH_REF_CMD)" --check-cmd "$(EQ_CMD)" \
	  --wall 900 --threads $(NUM_CORES)

# The same proof must fail on a collector whose window below the high-water
# level also takes the counter base that equals its lower edge.
COLLECTOR_CASE := tests/cases/equivalence_collector
bad-input-equivalence-collector: | $(BUILD)
	@mkdir -p $(BAD_INPUTS)
	@echo "bad input: collector_equivalence"
	@if $(MAKE) --no-print-directory equivalence-collector \
	  COLLECTOR_SOURCES="rtl/mcs_collector.sv $(COLLECTOR_CASE)/mcs_collector_destination.sv rtl/mcs_collector_return.sv rtl/mcs_collector_pick.sv" \
	  COLLECTOR_EQ_DIR=$(realpath $(BUILD))/bad_inputs/collector_equivalence > $(BAD_INPUTS)/collector_equivalence.log 2>&1; then \
	  echo "bad input: collector_equivalence passed"; exit 1; fi
	@grep -q "registers: Verdict: NOT-EQUIVALENT (exit 1)" $(BAD_INPUTS)/collector_equivalence.log \
	  || { tail -5 $(BAD_INPUTS)/collector_equivalence.log; echo "bad input: collector_equivalence failed without a difference"; exit 1; }
	@echo "bad input: collector_equivalence found the changed comparison"

# ---------------------------------------------------------------- revision eco

# The revision eco is a copy of the sources with the patches in eco/ applied,
# the RTL's first. The copy's design descriptions name its own files, and its
# bench reads its own cases, so that sign-off judges the copy as it judges the
# base sources. Give ECO_PATCHES to apply fewer, such as the bench's alone on
# the base RTL.
ECO_SRC ?= build/eco/src
ECO_PATCHES ?= $(wildcard eco/rtl.patch) eco/model.patch eco/tb.patch
ECO_CONFIG := signoff/mcs_slice_eco.toml
ECO_JOBS ?= 2
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(ECO_JOBS) -D sources=$(1)

.PHONY: eco-sources eco-model-tests eco-bench eco-function eco-bench-base

eco-sources:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model designs $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@$(if $(filter %eco/rtl.patch,$(ECO_PATCHES)),,echo "eco sources: no RTL patch, so $(ECO_SRC) holds the base RTL")
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "eco sources: applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --fuzz=0 --no-backup-if-mismatch -i $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "eco sources: $$patch does not apply"; exit 1; }; \
	  if grep -q "offset\|fuzz" $(ECO_SRC)/patch.log; then \
	    cat $(ECO_SRC)/patch.log; echo "eco sources: $$patch applies only with offsets"; exit 1; fi; \
	done
	@sed -i -E 's#"((rtl|tb|model|tests)/)#"$(ECO_SRC)/\1#g; s#"(\+test=[^"]*)"#"\1 +cases=$(ECO_SRC)/tests/cases/"#' \
	  $(ECO_SRC)/designs/*.json
	@echo "eco sources: written to $(ECO_SRC)"

eco-model-tests: eco-sources
	@cd $(ECO_SRC)/model && python3 test_mcs_model.py > ../model_tests.log 2>&1 \
	  || { grep -A12 "^FAIL" ../model_tests.log; tail -1 ../model_tests.log; exit 1; }
	@tail -1 $(ECO_SRC)/model_tests.log

# the revision's bench, and its coverage and mutants, as sign-off runs them
eco-bench: eco-model-tests
	$(call ECO_SIGNOFF,$(ECO_SRC)) --only design,bench --out build/eco/signoff_bench

eco-function: eco-model-tests
	$(call ECO_SIGNOFF,$(ECO_SRC)) --only design,bench,coverage,mutants --out build/eco/signoff_function

# The aged-first rounds must fail on the base RTL, and the ordering run's log
# must name the rounds in which the base revision picks in another order.
ECO_BASE_OUT := $(BAD_INPUTS)/eco_bench_base
ECO_BASE_RUN = ( status=0; $(call ECO_SIGNOFF,build/eco/base_rtl) --only bench --out $(ECO_BASE_OUT) || status=$$?; \
  cat $(ECO_BASE_OUT)/bench/run.test=ordering*.log; exit $$status )
ECO_BASE_MESSAGES := aged pick round 0 lane 0: heads of slots 0 1 copied in that order, expected 1 0|aged pick round 1 lane 0: heads of slots 0 1 2 3 copied in that order, expected 2 3 0 1|aged pick round 2 lane 1: heads of slots 2 3 0 1 copied in that order, expected 3 0 1 2|aged pick round 3 lane 2: heads of slots 3 0 1 copied in that order, expected 3 1 0|aged pick round 4 lane 0: heads of slots 0 1 2 copied in that order, expected 0 2 1|aged pick round 5 lane 3: heads of slots 0 1 2 copied in that order, expected 2 0 1
eco-bench-base:
	@mkdir -p $(BAD_INPUTS)
	@$(MAKE) --no-print-directory eco-sources ECO_SRC=build/eco/base_rtl ECO_PATCHES="eco/model.patch eco/tb.patch"
	$(call expect_failure,eco_bench_base,$(ECO_BASE_RUN),$(ECO_BASE_MESSAGES))

# ---------------------------------------------------------------- clean

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(BUILD)/flow_runs.txt

FORCE:

# keep intermediate results
.SECONDARY:

include flow/checks.mk
# the aged-first ECO, revision eco
include eco/eco.mk
