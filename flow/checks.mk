# Project checks

.PHONY: sim-checks scan-shift four-state four-state-rtl four-state-netlist grant-to-copy bad-inputs-simulation

sim-checks: scan-shift four-state grant-to-copy

# Join the own checks that make signoff runs after the levels.
OWN_CHECKS += scan_shift four_state grant_to_copy
OWN_CHECK_scan_shift = $(MAKE) --no-print-directory scan-shift
OWN_CHECK_four_state = $(MAKE) --no-print-directory four-state
OWN_CHECK_grant_to_copy = $(MAKE) --no-print-directory grant-to-copy

CHECK_DESIGN := designs/mcs_top.json
CHECK_MODELS := $(sort $(wildcard models/*.sv)) tb/cells/icg_model.sv
CHECK_LIMITS := signoff/mcs_top.limits.toml

# ---------------------------------------------------------------- cell models

# Models of the routed netlists' cells from the slow-corner Liberty. The clock
# gate has no function there and takes its model from tb/cells.
CELL_MODELS := $(BUILD)/scan_sim/cells.v

$(CELL_MODELS): scripts/cell_models.py $(SLOW_CELL_LIBS)
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $(SLOW_CELL_LIBS) --output $@

# ---------------------------------------------------------------- scan shift

# Walk every chain of the routed top through its partitions, then shift a
# pattern through all eight at once in scan mode. Chain 7 holds the ring
# clock's flops alone.
SCAN_TOP_NETLIST ?= $(BUILD)/mcs_top/final.v
SCAN_SLICE_NETLIST ?= $(BUILD)/mcs_slice/final.v
SCAN_COLLECTOR_NETLIST ?= $(BUILD)/mcs_collector/final.v
SCAN_DIR ?= $(BUILD)/scan_sim

scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_chains.py $(SCAN_TOP_NETLIST) --partition $(SCAN_SLICE_NETLIST) \
	  --partition $(SCAN_COLLECTOR_NETLIST) --chains 8 --chain-clock 7=ring_clk \
	  --output $(SCAN_DIR)/chains.json --plusargs $(SCAN_DIR)/chains.f 2>&1 | tee $(SCAN_DIR)/chains.log
	@python3 scripts/sim_files.py $(CHECK_DESIGN) --no-rtl --before $(CELL_MODELS) --after $(CHECK_MODELS) \
	  $(SCAN_SLICE_NETLIST) $(SCAN_COLLECTOR_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/mcs_scan_tb.sv --output $(SCAN_DIR)/files.f
	@echo "scan shift: simulating on $(SIM_THREADS) threads, log in $(SCAN_DIR)/shift.log"
	@$(call SIM_RUN,mcs_scan_tb,$(SCAN_DIR)/files.f $(SCAN_DIR)/chains.f) > $(SCAN_DIR)/shift.log 2>&1 \
	  || { grep "scan shift:\|SCAN\|rror" $(SCAN_DIR)/shift.log | grep -v " of .* cycles" | tail -40; exit 1; }
	@grep "scan shift: chain [0-9],\|^SCAN" $(SCAN_DIR)/shift.log
	@grep -qx "SCAN PASS" $(SCAN_DIR)/shift.log

# ---------------------------------------------------------------- four states

# Reset, then traffic with a core reset in the middle, on the RTL and on the
# routed netlists, with every control output and partition pin judged for
# unknown bits in every cycle. Each runs twice, once with the ring reset
# released first and once with the core reset released before the ring reset
# has acted, each reset held for its shortest time.
FOUR_STATE_DIR ?= $(BUILD)/four_state
FOUR_STATE_RTL_ROOT ?= .
FOUR_STATE_ORDERS := ring_first core_first
FOUR_STATE_PLUSARGS_ring_first :=
FOUR_STATE_PLUSARGS_core_first := +core_first

# $(call four_state_run,FILE LIST,LOG PREFIX)
define four_state_run
	@for order in $(FOUR_STATE_ORDERS); do \
	  log=$(FOUR_STATE_DIR)/$(2)_$$order.log; \
	  plusargs=$$([ $$order = core_first ] && echo "$(FOUR_STATE_PLUSARGS_core_first)" || echo "$(FOUR_STATE_PLUSARGS_ring_first)"); \
	  echo "four-state: release order $$order, log in $$log"; \
	  $(call SIM_RUN,mcs_four_state_tb,$(1),+seed=$(SIM_SEED) $$plusargs) > $$log 2>&1 \
	    || { grep "four-state:\|FOUR-STATE\|rror" $$log | tail -30; exit 1; }; \
	  grep "four-state:\|^FOUR-STATE" $$log; \
	  grep -qx "FOUR-STATE PASS" $$log || exit 1; \
	done
endef

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@echo "four-state: the top's RTL"
	@mkdir -p $(FOUR_STATE_DIR)
	@python3 scripts/sim_files.py $(CHECK_DESIGN) --rtl-root $(FOUR_STATE_RTL_ROOT) \
	  --after $(CHECK_MODELS) tb/four_state/mcs_four_state_tb.sv --output $(FOUR_STATE_DIR)/rtl_files.f
	$(call four_state_run,$(FOUR_STATE_DIR)/rtl_files.f,rtl)

four-state-netlist: $(CELL_MODELS)
	@echo "four-state: the routed netlists of every level"
	@mkdir -p $(FOUR_STATE_DIR)
	@python3 scripts/sim_files.py $(CHECK_DESIGN) --no-rtl --before rtl/mcs_pkg.sv $(CELL_MODELS) \
	  --after $(CHECK_MODELS) $(SCAN_SLICE_NETLIST) $(SCAN_COLLECTOR_NETLIST) $(SCAN_TOP_NETLIST) \
	  tb/four_state/mcs_four_state_tb.sv --output $(FOUR_STATE_DIR)/netlist_files.f
	$(call four_state_run,$(FOUR_STATE_DIR)/netlist_files.f,netlist)

# ---------------------------------------------------------------- latency

# The testbench's latency run on the RTL, judged against the limits file's goal
LATENCY_DIR ?= $(BUILD)/four_state/latency
BENCH_TOP = $(shell python3 -c "import json; print(json.load(open('$(CHECK_DESIGN)'))['bench']['top'])")

grant-to-copy:
	@mkdir -p $(LATENCY_DIR)
	@python3 scripts/sim_files.py $(CHECK_DESIGN) --after $(CHECK_MODELS) --bench --run +test=latency \
	  --output $(LATENCY_DIR)/files.f
	@status=0; $(call SIM_RUN,$(BENCH_TOP),$(LATENCY_DIR)/files.f) > $(LATENCY_DIR)/latency.log 2>&1 || status=$$?; \
	  python3 scripts/grant_to_copy.py $(LATENCY_DIR)/latency.log --limits $(CHECK_LIMITS); \
	  if [ $$status -ne 0 ]; then echo "grant to copy: FAIL, the latency run ended with exit $$status"; exit 1; fi

# ---------------------------------------------------------------- bad inputs

# Each check must fail on a bad input of its own, with the message given.
# make check-bad-inputs runs these first.
FAULT_DIR := $(BUILD)/bad_inputs_simulation

check-bad-inputs: bad-inputs-simulation

# $(call must_fail,NAME,MESSAGE,COMMAND)
define must_fail
	@echo "bad input: $(1)"
	@if $(3) > $(FAULT_DIR)/$(1).log 2>&1; then tail -5 $(FAULT_DIR)/$(1).log; echo "bad input: $(1) passed the check"; exit 1; fi
	@grep -m 3 -F -- "$(2)" $(FAULT_DIR)/$(1).log \
	  || { tail -20 $(FAULT_DIR)/$(1).log; echo "bad input: $(1) failed without saying '$(2)'"; exit 1; }
	@echo "bad input: $(1) failed as it should"
endef

# the checks as run on each bad input
SCAN_CUT_RUN = $(MAKE) --no-print-directory scan-shift SCAN_SLICE_NETLIST=$(FAULT_DIR)/slice_cut.v SCAN_DIR=$(FAULT_DIR)/scan_cut
SCAN_GATE_RUN = $(MAKE) --no-print-directory scan-shift SCAN_SLICE_NETLIST=$(FAULT_DIR)/slice_gate.v SCAN_DIR=$(FAULT_DIR)/scan_gate
FOUR_STATE_RESET_RUN = $(MAKE) --no-print-directory four-state-rtl FOUR_STATE_RTL_ROOT=$(FAULT_DIR)/four_state \
  FOUR_STATE_DIR=$(FAULT_DIR)/four_state
LATENCY_JUDGE = python3 scripts/grant_to_copy.py --limits $(CHECK_LIMITS)

bad-inputs-simulation: $(CELL_MODELS)
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)

# cut one link of the slice's chain
	@python3 scripts/netlist_fault.py $(BUILD)/mcs_slice/final.v $(FAULT_DIR)/slice_cut.v --cell 'SDFH*' --pin SI
	$(call must_fail,scan_cut,reaches no scan input,$(SCAN_CUT_RUN))

# Tie one of the slice's clock gates out of scan mode. The chains stay
# whole, so only the shift itself can find it.
	@python3 scripts/netlist_fault.py $(BUILD)/mcs_slice/final.v $(FAULT_DIR)/slice_gate.v --cell 'ICG*' --pin SE
	$(call must_fail,scan_gate,SCAN FAIL,$(SCAN_GATE_RUN))

# take the reset off the copy lane's credit pulse
	@mkdir -p $(FAULT_DIR)/four_state && cp -r rtl $(FAULT_DIR)/four_state/
	@patch -s -p1 -d $(FAULT_DIR)/four_state < tb/four_state/faults/copy_credit_without_reset.patch
	$(call must_fail,four_state_reset,u_slice0.copy_credit has 1 unknown bits,$(FOUR_STATE_RESET_RUN))

# logs of a latency run that is late, silent, unreadable or failed
	@printf 'FIGURE grant_to_copy_cycles 12\nBENCH PASS\n' > $(FAULT_DIR)/late.txt
	@printf 'BENCH PASS\n' > $(FAULT_DIR)/silent.txt
	@printf 'FIGURE grant_to_copy_cycles seven\nBENCH PASS\n' > $(FAULT_DIR)/unreadable.txt
	@printf 'FIGURE grant_to_copy_cycles 7\nBENCH FAIL copy lost\n' > $(FAULT_DIR)/failed.txt
	$(call must_fail,latency_late,12 cycles is above the limit of 11,$(LATENCY_JUDGE) $(FAULT_DIR)/late.txt)
	$(call must_fail,latency_silent,has no line,$(LATENCY_JUDGE) $(FAULT_DIR)/silent.txt)
	$(call must_fail,latency_unreadable,cannot read,$(LATENCY_JUDGE) $(FAULT_DIR)/unreadable.txt)
	$(call must_fail,latency_failed,did not end with BENCH PASS,$(LATENCY_JUDGE) $(FAULT_DIR)/failed.txt)
	@echo "bad input: every check failed on its bad input"
