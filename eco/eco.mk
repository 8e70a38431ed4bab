# Aged-first ECO: the revision eco

.PHONY: eco-rtl eco-synth eco-mcs_slice eco-views eco-mcs_top eco-scan-shift equivalence-mcs_slice_eco \
  bad-input-equivalence-mcs_slice_eco bad-inputs-eco signoff-eco

# The frozen RTL stays as it is: eco/rtl.patch applies to a copy of it,
# which synthesis and the proof read. Sign-off and the bench read the copy of
# all sources that make eco-sources writes.
ECO_RTL_DIR := $(BUILD)/eco/rtl_patched
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/rtl/%,$(RTL))

eco-rtl: $(ECO_RTL_DIR)/patched.done

$(ECO_RTL_DIR)/patched.done: eco/rtl.patch $(RTL)
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp -r rtl $(ECO_RTL_DIR)/
	patch -d $(ECO_RTL_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath eco/rtl.patch)
	touch $@

# ---------------------------------------------------------------- synthesis

# The patched RTL is synthesized for the proof's hints and sign-off's
# netlist comparison only; the layout comes from the base database.
ECO_SLICE := $(BUILD)/eco/mcs_slice

eco-synth: $(ECO_SLICE)/synth.v

$(ECO_SLICE)/synth.v: $(ECO_RTL_DIR)/patched.done $(SDC_mcs_slice) $(SYNTH_SCRIPT)
	@mkdir -p $(ECO_SLICE)
	@echo "synthesis: patched mcs_slice on $(NUM_CORES) threads"
	rm -rf $(ECO_SLICE)/stages
	@SYNTH_TOP=mcs_slice SYNTH_OUT=$(ECO_SLICE) SYNTH_SDC=$(SDC_mcs_slice) NUM_CORES=$(NUM_CORES) \
	SYNTH_SOURCES="$(ECO_RTL)" SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_mcs_slice)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES= \
	  $(SYNTH_CMD) > $(ECO_SLICE)/synth.log 2>&1 || { tail -20 $(ECO_SLICE)/synth.log; exit 1; }

# ---------------------------------------------------------------- slice

# The ECO runs on the base's 6_final.odb, from which the final report wrote
# the DEF and netlist that sign-off read. In the flow variant eco it stands
# as 5_route.odb, and eco/slice_eco.tcl runs as the hook after the fill
# step, whose 6_1_fill.odb it replaces, so that the flow's own final report
# and GDS merge follow with the level's settings. KEEP_VARS keeps the
# routing settings, which the flow would drop at the fill step.
ECO_BASE ?= $(BUILD)/mcs_slice
ECO_BASE_RESULTS = $(ECO_BASE)/orfs/results/asap7/mcs_slice/base
ECO_RESULTS = $(PROJECT_DIR)/$(ECO_SLICE)/orfs/results/asap7/mcs_slice/eco

# Later rounds size and buffer the patch alone, at most ECO_MAX_ROUNDS in
# all, while setup at SS is under ECO_SETUP_TARGET ps or hold fails, and aim
# 10 ps of setup past the target for extraction's drift.
ECO_MAX_ROUNDS ?= 3
ECO_SETUP_TARGET ?= 0
ECO_SETUP_MARGIN ?= 10

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/mcs_slice/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(PROJECT_DIR)/$(ECO_SLICE)/orfs FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  LEVEL_DIR=$(PROJECT_DIR)/$(ECO_SLICE) VIEWS_DIR=$(PROJECT_DIR)/$(BUILD) \
  LEVEL_SDC=$(PROJECT_DIR)/$(LAYOUT_SDC_mcs_slice) DONT_USE_CELLS='$(DONT_USE)' \
  KEEP_VARS=1 POST_DENSITY_FILL_TCL=$(PROJECT_DIR)/eco/slice_eco.tcl ECO_DIR=$(PROJECT_DIR)/$(ECO_SLICE)/rounds \
  ECO_MAX_ROUNDS=$(ECO_MAX_ROUNDS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

eco-mcs_slice: $(ECO_SLICE)/final.done

# The base is brought up to date first (make final-mcs_slice); the stamp
# follows its content.
$(ECO_SLICE)/eco.stamp: FORCE | $(ECO_BASE)/final.done
	@test -f $(ECO_BASE)/final.done || { echo "eco: no routed base in $(ECO_BASE); run make final-mcs_slice first"; exit 1; }
	$(call hash_stamp,$(ECO_BASE)/final.done eco/slice_eco.tcl flow/hooks/final_report.tcl flow/hooks/final_report_end.tcl \
	  flow/mcs_slice/config.mk flow/common.mk, $(NUM_CORES) $(ECO_MAX_ROUNDS) $(ECO_SETUP_TARGET) $(ECO_SETUP_MARGIN))

$(ECO_SLICE)/final.done: $(ECO_SLICE)/eco.stamp scripts/clock_report.py eco/eco_rounds.py scripts/gds_dates.py
	@echo "eco: mcs_slice from $(ECO_BASE) on $(NUM_CORES) threads"
	rm -rf $(ECO_SLICE)/orfs $(ECO_SLICE)/rounds $(ECO_SLICE)/final.*
	mkdir -p $(ECO_RESULTS) $(ECO_SLICE)/rounds
	cp $(ECO_BASE)/floorplan.mk $(ECO_BASE)/floorplan.tcl $(ECO_SLICE)/
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	@$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO_SLICE)/eco.log 2>&1 || { grep "^eco:" $(ECO_SLICE)/eco.log; tail -30 $(ECO_SLICE)/eco.log; exit 1; }
	@grep "^eco:\|^report:" $(ECO_SLICE)/eco.log
	@python3 scripts/clock_report.py $(ECO_SLICE)/final_clock.tsv --max-skew $(CLOCK_SKEW_LIMIT) --max-macro-offset $(MACRO_CLOCK_LIMIT) \
	  --output $(ECO_SLICE)/final_clock.json
	@$(call copy_final,$(ECO_RESULTS),$(ECO_SLICE))
	@python3 eco/eco_rounds.py $(ECO_SLICE)/rounds $(ECO_SLICE)/final_report.json --output $(ECO_SLICE)/rounds.tsv
	sha256sum $(addprefix $(ECO_SLICE)/final.,$(FINAL_FILES)) > $@

# Compare a file of the ECO with the base's, comment lines aside:
# $(call ECO_SAME_FILE,ECO FILE,BASE FILE,WHAT)
ECO_SAME_FILE = (for file in $(1) $(2); do test -f $$file || { echo "eco: $$file is missing"; exit 2; }; done; \
  if cmp -s <(grep -v "^\#" $(1)) <(grep -v "^\#" $(2)); then echo "eco: $(3) is the base's"; \
  else diff <(grep -v "^\#" $(2)) <(grep -v "^\#" $(1)) | head -10 || true; echo "FAIL  eco: $(3) differs from the base's ($(2))"; exit 1; fi)

# Views of the ECO slice for the top, as for the base. Its LEF must equal
# the one that the top's layout was built on.
ECO_TOP_SLICE_LEF ?= $(BUILD)/mcs_slice/views/mcs_slice.lef

eco-views: $(ECO_SLICE)/views.done

$(ECO_SLICE)/views.done: $(ECO_SLICE)/final.done flow/write_views.tcl
	mkdir -p $(ECO_SLICE)/views
	grep -v set_driving_cell $(ECO_SLICE)/final.sdc > $(ECO_SLICE)/views/views.sdc
	@for view in lef $(VIEW_CORNERS); do \
	  VIEW=$$view DESIGN_NAME=mcs_slice OPEN_LAYERS="$(VIEW_OPEN_LAYERS_mcs_slice)" ODB=$(ECO_RESULTS)/6_final.odb SDC=$(ECO_SLICE)/views/views.sdc \
	  SPEF=$(ECO_SLICE)/final.spef OUT=$(ECO_SLICE)/views \
	  slow_LIBS="$(CELL_LIBS_slow) $(VIEW_MACRO_LIBS_slow_mcs_slice)" typical_LIBS="$(CELL_LIBS_typical) $(VIEW_MACRO_LIBS_typical_mcs_slice)" \
	  fast_LIBS="$(CELL_LIBS_fast) $(VIEW_MACRO_LIBS_fast_mcs_slice)" \
	  $(PNR_CMD) flow/write_views.tcl > $(ECO_SLICE)/views/$$view.log 2>&1 \
	    || { tail -20 $(ECO_SLICE)/views/$$view.log; exit 1; }; \
	  grep "^views:" $(ECO_SLICE)/views/$$view.log; \
	done
	@$(call ECO_SAME_FILE,$(ECO_SLICE)/views/mcs_slice.lef,$(ECO_TOP_SLICE_LEF),the slice LEF)
	sha256sum $(ECO_SLICE)/views/mcs_slice.lef $(ECO_SLICE)/views/mcs_slice_*.lib > $@

# ---------------------------------------------------------------- top

# The top's layout stays as routed. Its final report runs again with the
# ECO slice's views, and its GDS is merged again with the ECO slice's GDS.
# The base top's 6_final.odb stands as 6_1_fill.odb of the variant eco. The
# results of both levels lie in build/eco/LEVEL as the base's lie in
# build/LEVEL, for the hand-off.
ECO_TOP := $(BUILD)/eco/mcs_top
ECO_VIEWS := $(BUILD)/eco/top_views
ECO_TOP_BASE_RESULTS = $(BUILD)/mcs_top/orfs/results/asap7/mcs_top/base
ECO_TOP_RESULTS = $(PROJECT_DIR)/$(ECO_TOP)/orfs/results/asap7/mcs_top/eco

ECO_TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/mcs_top/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(PROJECT_DIR)/$(ECO_TOP)/orfs FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  LEVEL_DIR=$(PROJECT_DIR)/$(ECO_TOP) VIEWS_DIR=$(PROJECT_DIR)/$(ECO_VIEWS) \
  LEVEL_SDC=$(PROJECT_DIR)/$(LAYOUT_SDC_mcs_top) DONT_USE_CELLS='$(DONT_USE)'

eco-mcs_top: $(ECO_TOP)/views.done

$(ECO_TOP)/eco.stamp: FORCE | $(BUILD)/mcs_top/final.done $(BUILD)/mcs_collector/views.done
	@test -f $(BUILD)/mcs_top/final.done -a -f $(BUILD)/mcs_collector/views.done \
	  || { echo "eco: the routed top and the collector's views are needed in $(BUILD)"; exit 1; }
	$(call hash_stamp,$(BUILD)/mcs_top/final.done $(BUILD)/mcs_collector/views.done flow/hooks/final_report.tcl \
	  flow/hooks/final_report_end.tcl flow/mcs_top/config.mk flow/common.mk, $(NUM_CORES))

$(ECO_TOP)/final.done: $(ECO_TOP)/eco.stamp $(ECO_SLICE)/views.done scripts/clock_report.py scripts/gds_dates.py
	@echo "eco: mcs_top with the ECO slice on $(NUM_CORES) threads"
	rm -rf $(ECO_TOP)/orfs $(ECO_TOP)/final.* $(ECO_VIEWS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_VIEWS)
	ln -s ../mcs_slice $(ECO_VIEWS)/mcs_slice
	ln -s ../../mcs_collector $(ECO_VIEWS)/mcs_collector
	cp $(BUILD)/mcs_top/floorplan.mk $(BUILD)/mcs_top/floorplan.tcl $(ECO_TOP)/
	cp $(ECO_TOP_BASE_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_1_fill.odb
	cp $(ECO_TOP_BASE_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	cp $(ECO_TOP_BASE_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	@$(ECO_TOP_ORFS) do-6_report do-gds > $(ECO_TOP)/final.log 2>&1 || { tail -30 $(ECO_TOP)/final.log; exit 1; }
	@grep "^report:" $(ECO_TOP)/final.log
	@python3 scripts/clock_report.py $(ECO_TOP)/final_clock.tsv --max-skew $(CLOCK_SKEW_LIMIT) --max-macro-offset $(MACRO_CLOCK_LIMIT) \
	  --block mcs_slice=$(ECO_SLICE)/final_clock.json --block mcs_collector=$(BUILD)/mcs_collector/final_clock.json \
	  --max-block-offset $(CLOCK_SKEW_LIMIT) --output $(ECO_TOP)/final_clock.json
	@$(call copy_final,$(ECO_TOP_RESULTS),$(ECO_TOP))
	@$(call ECO_SAME_FILE,$(ECO_TOP)/final.def,$(BUILD)/mcs_top/final.def,the top DEF)
	sha256sum $(addprefix $(ECO_TOP)/final.,$(FINAL_FILES)) > $@

# The top's timing models read the ECO slice's; its LEF is the base's.
$(ECO_TOP)/views.done: $(ECO_TOP)/final.done flow/write_views.tcl
	mkdir -p $(ECO_TOP)/views
	grep -v set_driving_cell $(ECO_TOP)/final.sdc > $(ECO_TOP)/views/views.sdc
	@for view in lef $(VIEW_CORNERS); do \
	  VIEW=$$view DESIGN_NAME=mcs_top OPEN_LAYERS="$(VIEW_OPEN_LAYERS_mcs_top)" ODB=$(ECO_TOP_RESULTS)/6_final.odb SDC=$(ECO_TOP)/views/views.sdc \
	  SPEF=$(ECO_TOP)/final.spef OUT=$(ECO_TOP)/views \
	  $(foreach corner,$(VIEW_CORNERS),$(corner)_LIBS="$(CELL_LIBS_$(corner)) $(foreach level,$(PARTITIONS),$(ECO_VIEWS)/$(level)/views/$(level)_$(corner).lib)") \
	  $(PNR_CMD) flow/write_views.tcl > $(ECO_TOP)/views/$$view.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/views/$$view.log; exit 1; }; \
	  grep "^views:" $(ECO_TOP)/views/$$view.log; \
	done
	@$(call ECO_SAME_FILE,$(ECO_TOP)/views/mcs_top.lef,$(BUILD)/mcs_top/views/mcs_top.lef,the top LEF)
	sha256sum $(ECO_TOP)/views/mcs_top.lef $(ECO_TOP)/views/mcs_top_*.lib > $@

# ---------------------------------------------------------------- proof

# Prove the ECO slice's routed netlist equal to the patched RTL, with
# scan_en held at 0 and scan_out taken off both sides, and the patched
# synthesis as hints.
ECO_EQ_DIR = $(realpath $(BUILD))/eco/mcs_slice/equivalence
ECO_EQ_NETLIST ?= $(ECO_SLICE)/final.v
ECO_EQ_RTL ?= $(ECO_RTL)

equivalence-mcs_slice_eco: $(ECO_SLICE)/synth.v
	@test -f $(ECO_EQ_NETLIST) || { echo "equivalence: no ECO netlist $(ECO_EQ_NETLIST)"; exit 1; }
	@rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/inputs
	@$(SYNTH_REF_CMD) --top mcs_slice $(addprefix --lib ,$(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS_mcs_slice)) --remove-port scan_out \
	  -o $(ECO_EQ_DIR)/inputs/reference.v $(ECO_EQ_RTL) > $(ECO_EQ_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/reference.log; exit 1; }
	@python3 scripts/drop_ports.py $(ECO_EQ_NETLIST) mcs_slice scan_out $(ECO_EQ_DIR)/inputs/netlist.v
	@cp -r $(ECO_SLICE)/stages $(ECO_EQ_DIR)/inputs/stages
	@python3 $(EQ_JOB_SCRIPT) --top mcs_slice --reference inputs/reference.v --netlist inputs/netlist.v \
	  --hints inputs/stages --clock core_clk --constant scan_en=0 --libs $(SLOW_CELL_LIBS) $(SYNTH_MACRO_LIBS_mcs_slice) \
	  --wall 1500 --threads $(NUM_CORES) > $(ECO_EQ_DIR)/job.yaml
	@echo "equivalence: ECO mcs_slice against the patched RTL"
	@status=0; cd $(ECO_EQ_DIR) && $(EQ_CMD) job.yaml > check.log 2>&1 || status=$$?; tail -5 $(ECO_EQ_DIR)/check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: ECO mcs_slice failed with exit $$status"; exit 1; fi
	@echo "equivalence: ECO mcs_slice proved equal to the patched RTL"

# The same proof must fail against the base RTL, whose pick has no aged order.
bad-input-equivalence-mcs_slice_eco:
	@mkdir -p $(BAD_INPUTS)
	@echo "bad input: eco_slice_equivalence"
	@if $(MAKE) --no-print-directory equivalence-mcs_slice_eco ECO_EQ_RTL="$(RTL)" \
	  ECO_EQ_DIR=$(realpath $(BUILD))/bad_inputs/eco_slice_equivalence > $(BAD_INPUTS)/eco_slice_equivalence.log 2>&1; then \
	  echo "bad input: eco_slice_equivalence passed"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(BAD_INPUTS)/eco_slice_equivalence.log \
	  || { tail -5 $(BAD_INPUTS)/eco_slice_equivalence.log; echo "bad input: eco_slice_equivalence failed without a difference"; exit 1; }
	@echo "bad input: eco_slice_equivalence found the base pick"

# ---------------------------------------------------------------- scan

# The scan shift through every chain of the routed top, each slice as the
# ECO left it: the slices' chains are two flops longer.
eco-scan-shift:
	@test -f $(ECO_SLICE)/final.done || { echo "eco: no ECO slice in $(ECO_SLICE); run make eco-mcs_slice first"; exit 1; }
	@$(MAKE) --no-print-directory scan-shift SCAN_SLICE_NETLIST=$(ECO_SLICE)/final.v SCAN_DIR=$(BUILD)/scan_sim_eco

# ---------------------------------------------------------------- bad inputs

# The proof and the comparisons with the base must fail on their bad inputs.
bad-inputs-eco: bad-input-equivalence-mcs_slice_eco
	@mkdir -p $(BAD_INPUTS)
	$(call expect_failure,eco_slice_lef,$(call ECO_SAME_FILE,tests/cases/eco/moved_pin.lef,$(ECO_TOP_SLICE_LEF),the slice LEF),FAIL  eco: the slice LEF differs)
	$(call expect_failure,eco_top_def,$(call ECO_SAME_FILE,tests/cases/eco/moved_cell.def,$(BUILD)/mcs_top/final.def,the top DEF),FAIL  eco: the top DEF differs)

# ---------------------------------------------------------------- sign-off

# Sign off the revision eco: the patched sources, the ECO slice and the top
# with it, then the slice's run, the top's (which reads the slice's report
# and the base collector's), and the own checks on the revision's levels:
# the ECO slice's proof, flat timing, SLVT share, utilization, the scan
# shift and the four-state run on the routed netlists with the ECO slice,
# and the grant-to-copy figure on the patched sources.
# make signoff-eco alone needs the base collector's report from an earlier
# make signoff-base.
ECO_OWN = $(MAKE) --no-print-directory LEVEL_OUT_mcs_slice=$(ECO_SLICE) LEVEL_OUT_mcs_top=$(ECO_TOP)
ECO_OWN_CHECKS := equivalence flat_timing slvt_share utilization scan_shift four_state grant_to_copy handoff
ECO_OWN_CHECK_handoff = $(MAKE) --no-print-directory handoff HANDOFF_REVISION=eco
ECO_OWN_CHECK_equivalence = $(MAKE) --no-print-directory equivalence-mcs_slice_eco
ECO_OWN_CHECK_flat_timing = $(ECO_OWN) FLAT_TIMING=$(BUILD)/flat_timing_eco flat-timing
ECO_OWN_CHECK_slvt_share = $(ECO_OWN) slvt-share
ECO_OWN_CHECK_utilization = $(ECO_OWN) utilization
ECO_OWN_CHECK_scan_shift = $(MAKE) --no-print-directory eco-scan-shift
ECO_OWN_CHECK_four_state = $(MAKE) --no-print-directory four-state-netlist SCAN_SLICE_NETLIST=$(ECO_SLICE)/final.v \
  FOUR_STATE_DIR=$(BUILD)/four_state_eco
ECO_OWN_CHECK_grant_to_copy = $(MAKE) --no-print-directory grant-to-copy CHECK_DESIGN=$(ECO_SRC)/designs/mcs_top.json \
  LATENCY_DIR=$(BUILD)/four_state_eco/latency

SIGNOFF_ECO_BUILT = eco-sources eco-mcs_top $(ECO_SLICE)/synth.v

# one level of the revision eco; its outline, pins and grid are the base's,
# held by the [frozen] check, so it has no floorplan check of its own
signoff_eco_level = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/$(1) \
  > $(SIGNOFF_RUNS)/$(1).log 2>&1 || echo $(1) >> $(SIGNOFF_RUNS)/failed

signoff-eco: $(SIGNOFF_ECO_BUILT)
	@if [ "$(BUILD)" != build ]; then echo "sign-off: the configurations read build/, not $(BUILD)"; exit 1; fi
	@test -f $(SIGNOFF_RUNS)/mcs_collector/report.json \
	  || { echo "sign-off: the revision eco reads the base collector's report; run make signoff-base first"; exit 1; }
	@mkdir -p $(SIGNOFF_RUNS) && rm -f $(SIGNOFF_RUNS)/failed && touch $(SIGNOFF_RUNS)/failed
	@$(foreach level,mcs_slice_eco mcs_top_eco,echo "sign-off: $(level)"; \
	  $(call signoff_eco_level,$(level),$(SIGNOFF_TOP_JOBS)); tail -1 $(SIGNOFF_RUNS)/$(level).log;)
	@failed="$$(tr '\n' ' ' < $(SIGNOFF_RUNS)/failed)"; \
	$(call run_own_checks,$(ECO_OWN_CHECKS),ECO_OWN_CHECK_,eco_) \
	if [ -n "$${failed// }" ]; then echo "sign-off: revision eco failed at $$failed"; exit 1; fi; \
	echo "sign-off: revision eco, every level and every own check passed"

.PHONY: gatesim-top-eco
gatesim-top-eco: $(SIGNOFF_ECO_BUILT)
	@if [ "$(BUILD)" != build ]; then echo "gatesim: the configurations read build/, not $(BUILD)"; exit 1; fi
	@$(call gatesim_top,mcs_top_eco)

# Both revisions in one run: the three partitions side by side, then the two
# tops (side by side when SIGNOFF_TOPS_TOGETHER is 1, which needs about
# 2 x 20 GB), then each revision's own checks.
SIGNOFF_TOPS_TOGETHER ?= 1
SIGNOFF_PARTITION_RUNS = $(foreach level,$(PARTITIONS),( $(call signoff_level,$(level),$(SIGNOFF_JOBS)) ) &) \
  ( $(call signoff_eco_level,mcs_slice_eco,$(SIGNOFF_JOBS)) ) &
ifeq ($(SIGNOFF_TOPS_TOGETHER),1)
SIGNOFF_TOP_RUNS = ( $(call signoff_level,mcs_top,$(SIGNOFF_TOP_JOBS)) ) & \
  ( $(call signoff_eco_level,mcs_top_eco,$(SIGNOFF_TOP_JOBS)) ) &
else
SIGNOFF_TOP_RUNS = $(call signoff_level,mcs_top,$(SIGNOFF_TOP_JOBS)); $(call signoff_eco_level,mcs_top_eco,$(SIGNOFF_TOP_JOBS));
endif

signoff: $(SIGNOFF_BASE_BUILT) $(SIGNOFF_ECO_BUILT)
	@if [ "$(BUILD)" != build ]; then echo "sign-off: the configurations read build/, not $(BUILD)"; exit 1; fi
	@mkdir -p $(SIGNOFF_RUNS) && rm -f $(SIGNOFF_RUNS)/failed && touch $(SIGNOFF_RUNS)/failed
	@echo "sign-off: $(PARTITIONS) mcs_slice_eco side by side"
	@$(SIGNOFF_PARTITION_RUNS) wait
	@echo "sign-off: mcs_top mcs_top_eco"
	@$(SIGNOFF_TOP_RUNS) wait
	@$(foreach level,$(LEVELS),echo "sign-off: $$(tail -1 $(SIGNOFF_RUNS)/$(level).log)"; \
	  echo "floorplan check: $(level): $$(tail -1 $(SIGNOFF_RUNS)/$(level).floorplan.log)";)
	@$(foreach level,mcs_slice_eco mcs_top_eco,echo "sign-off: $$(tail -1 $(SIGNOFF_RUNS)/$(level).log)";)
	@failed="$$(tr '\n' ' ' < $(SIGNOFF_RUNS)/failed)"; \
	$(call run_own_checks,$(OWN_CHECKS),OWN_CHECK_,) \
	$(call run_own_checks,$(ECO_OWN_CHECKS),ECO_OWN_CHECK_,eco_) \
	if [ -n "$${failed// }" ]; then echo "sign-off: failed at $$failed"; exit 1; fi; \
	echo "sign-off: both revisions, every level and every own check passed"
