# Simulation checks of the netlist and the RTL

CHECKS_DIR := build/checks
CASES_DIR := $(CHECKS_DIR)/cases
SIM_NETLIST ?= $(FLOW_DIR)/place/place.v
SCAN_CHAINS := 12
CELL_MODELS := $(CHECKS_DIR)/cells.v
MACRO_MODELS := $(wildcard tb/macros/*.sv)
SIM_LIBRARIES := $(CELL_MODELS) $(MACRO_MODELS)
RUN_CHECK := python3 scripts/sim/run_check.py

.PHONY: check-sim check-scan check-reset-x check-reset-x-netlist check-latency check-queue-bound check-queue-proof check-sim-cases \
	clean-checks

check-sim: check-scan check-reset-x check-reset-x-netlist check-latency check-queue-bound check-queue-proof

# cell models in every threshold flavour
$(CELL_MODELS): scripts/sim/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/sim/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --output $@

netlist_present = test -f $(1) || { echo "$(2): no netlist $(1), give SIM_NETLIST"; exit 1; }

# check commands, on a netlist or design files $(1), with the chain figures in folder $(2)
scan_trace = python3 scripts/sim/scan_chains.py --netlist $(1) --cells $(CELL_MODELS) --chains $(SCAN_CHAINS) --plusargs $(2)/chains.f
scan_shift = $(call sim_gates_command,scan_shift_tb,$(1) tests/sim/scan_shift_tb.sv,$(SIM_LIBRARIES),$(2)/chains.f)
reset_x_rtl = $(call sim_command,reset_x_tb,$(1) tests/sim/reset_x_tb.sv,$(SIM_LIBRARIES))
reset_x_netlist = $(call sim_gates_command,reset_x_tb,$(1) tests/sim/reset_x_tb.sv,$(SIM_LIBRARIES))
latency = $(call sim_command,latency_tb,$(1) tests/sim/latency_tb.sv,$(SIM_LIBRARIES))
queue_bound = $(call sim_command,$(BENCH_TOP),+define+QUEUE_PROBE $(DESIGN_FILES) $(BENCH_SOURCES),$(SIM_LIBRARIES),$(1))

# scan shift through every chain of the netlist
check-scan: $(CELL_MODELS)
	@$(call netlist_present,$(SIM_NETLIST),$@)
	@$(RUN_CHECK) --name scan-trace --log $(CHECKS_DIR)/scan/trace.log --pass 'TRACE PASS' --quiet \
	  -- $(call scan_trace,$(SIM_NETLIST),$(CHECKS_DIR)/scan)
	@$(RUN_CHECK) --name $@ --log $(CHECKS_DIR)/scan/shift.log --pass 'SCAN PASS' \
	  -- $(call scan_shift,$(SIM_NETLIST),$(CHECKS_DIR)/scan)

# known control outputs after the shortest resets, from an unknown start
check-reset-x: $(CELL_MODELS)
	@$(RUN_CHECK) --name $@ --log $(CHECKS_DIR)/reset_x/rtl.log --pass 'RESET X PASS' \
	  -- $(call reset_x_rtl,$(DESIGN_FILES))

check-reset-x-netlist: $(CELL_MODELS)
	@$(call netlist_present,$(SIM_NETLIST),$@)
	@$(RUN_CHECK) --name $@ --log $(CHECKS_DIR)/reset_x/netlist.log --pass 'RESET X PASS' \
	  -- $(call reset_x_netlist,$(SIM_NETLIST))

# latency from a descriptor's acceptance to its last counter write
check-latency: $(CELL_MODELS)
	@$(RUN_CHECK) --name $@ --log $(CHECKS_DIR)/latency/rtl.log --pass 'LATENCY PASS' \
	  -- $(call latency,$(DESIGN_FILES))

# bank queue occupancy on every run of the bench, with its queue probe built in
# The probe reaches inside the design, so the signed-off bench, which also runs on netlists, leaves it out.
QUEUE_DIR := $(CHECKS_DIR)/queue_bound
# With QUEUE_READ_PEAK set, queue_order must also bring a counter read to that demand, as the ECO's bench does.
QUEUE_READ_PEAK ?=
DESIGN_JSON ?= design.json
bench_setting = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))["bench"]["$(1)"]; \
  print(value if isinstance(value, str) else " ".join(value))')
BENCH_TOP = $(call bench_setting,top)
BENCH_SOURCES = $(filter-out $(MACRO_MODELS),$(call bench_setting,files))
bench_runs = python3 -c 'import json, pathlib; \
  runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
  names = [run.replace("+", "").replace(" ", ",") for run in runs]; \
  [pathlib.Path("$(1)", name + ".f").write_text("\n".join(run.split()) + "\n") for name, run in zip(names, runs)]; \
  print(*names)'

check-queue-bound: $(CELL_MODELS)
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_SOURCES)" || { echo "$@: design.json names no bench"; exit 1; }
	@rm -rf $(QUEUE_DIR) && mkdir -p $(QUEUE_DIR)
	@runs=$$($(call bench_runs,$(QUEUE_DIR))) && test -n "$$runs" || { echo "$@: no bench runs in design.json"; exit 1; }; \
	failed=""; \
	for run in $$runs; do \
	  $(RUN_CHECK) --name "$@ $$run" --log $(QUEUE_DIR)/$$run.log --pass 'BENCH PASS' \
	    -- $(call queue_bound,$(QUEUE_DIR)/$$run.f) || { failed="$$failed $$run"; continue; }; \
	  peak=$$(grep -m 1 '^QUEUE greatest occupancy' $(QUEUE_DIR)/$$run.log) && echo "  $$peak" \
	    || { echo "$@ $$run: no queue report"; failed="$$failed $$run"; }; \
	done; \
	if [ -n "$(QUEUE_READ_PEAK)" ]; then \
	  grep -q '^QUEUE greatest occupancy.* $(QUEUE_READ_PEAK) with a read' $(QUEUE_DIR)/test=queue_order.log \
	    || { echo "$@: queue_order did not bring a read to a demand of $(QUEUE_READ_PEAK)"; failed="$$failed test=queue_order"; }; \
	fi; \
	test -z "$$failed" || { echo "$@: FAIL in$$failed"; exit 1; }; \
	echo "$@: QUEUE PASS, every bench run kept its bank queues within bounds"

# greatest demand on each bank's queue, proved on the walker's issue stage, the lanes, the bank and
# the AHB-Lite core of the RTL in QUEUE_PROOF_RTL, with the credits of its package
# The bounds are the smallest that prove with release 1.2's 11 credits. The proof shows both reached,
# and the cases below show that one less is breached. THREADS bounds the solver processes at any time.
# Each bank is proved on its own harness rather than by a renaming argument, because the split credit
# and demand steps keep every step well within its time-out.
QUEUE_PROOF_DIR := $(CHECKS_DIR)/queue_proof
QUEUE_PROOF_RTL ?= rtl
QUEUE_PROOF_DEMAND ?= 8
QUEUE_PROOF_LANE ?= 7
QUEUE_PROOF_BANKS ?= all
QUEUE_PROOF_STEPS ?= all
queue_proof = python3 tests/formal/queue_proof.py --rtl $(QUEUE_PROOF_RTL) --demand $(1) --lane $(2) \
  --banks $(QUEUE_PROOF_BANKS) --steps $(QUEUE_PROOF_STEPS) --jobs $(THREADS) --out $(3)
queue_flag_case = python3 tests/formal/queue_proof.py --rtl $(QUEUE_PROOF_RTL) --demand $(QUEUE_PROOF_DEMAND) \
  --lane $(QUEUE_PROOF_LANE) --banks $(QUEUE_PROOF_BANKS) --free-request --jobs $(THREADS) --out $(1)

check-queue-proof:
	@$(RUN_CHECK) --name $@ --log $(QUEUE_PROOF_DIR)/proof.log --pass 'QUEUE PROOF PASS' \
	  -- $(call queue_proof,$(QUEUE_PROOF_DEMAND),$(QUEUE_PROOF_LANE),$(QUEUE_PROOF_DIR))

# bad inputs, each of which its check must fail
# Netlist cases reconnect one pin of a traced chain. RTL cases patch a copy of the design files.
scan_case = python3 scripts/sim/scan_case.py --netlist $(SIM_NETLIST) --cells $(CELL_MODELS) --case tests/cases/sim/$(1).json --output $(CASES_DIR)/$(1)/netlist.v
# DESIGN_ROOT is the folder that holds the design files' rtl/, as the patches name them.
DESIGN_ROOT ?= .
patched_rtl = rm -rf $(CASES_DIR)/$(1) && mkdir -p $(CASES_DIR)/$(1) && cp --parents $(DESIGN_FILES) $(CASES_DIR)/$(1) \
  && patch -s -d $(CASES_DIR)/$(1)/$(DESIGN_ROOT) -p1 < tests/cases/sim/$(1).patch
case_files = $(addprefix $(CASES_DIR)/$(1)/,$(DESIGN_FILES))
DEMAND_LOW = $(shell expr $(QUEUE_PROOF_DEMAND) - 1)
LANE_LOW = $(shell expr $(QUEUE_PROOF_LANE) - 1)

check-sim-cases: $(CELL_MODELS)
	@$(call netlist_present,$(SIM_NETLIST),$@)
	@mkdir -p $(CASES_DIR)/scan_enable_open $(CASES_DIR)/chain_open
	@$(call scan_case,scan_enable_open)
	@$(RUN_CHECK) --name scan-trace --log $(CASES_DIR)/scan_enable_open/trace.log --pass 'TRACE PASS' --quiet \
	  -- $(call scan_trace,$(CASES_DIR)/scan_enable_open/netlist.v,$(CASES_DIR)/scan_enable_open)
	@$(RUN_CHECK) --name check-scan --log $(CASES_DIR)/scan_enable_open/shift.log --pass 'SCAN PASS' --expect-fail 'SCAN FAIL' \
	  -- $(call scan_shift,$(CASES_DIR)/scan_enable_open/netlist.v,$(CASES_DIR)/scan_enable_open)
	@$(call scan_case,chain_open)
	@$(RUN_CHECK) --name scan-trace --log $(CASES_DIR)/chain_open/trace.log --pass 'TRACE PASS' --expect-fail 'TRACE FAIL' \
	  -- $(call scan_trace,$(CASES_DIR)/chain_open/netlist.v,$(CASES_DIR)/chain_open)
	@$(call patched_rtl,cmpl_valid_no_reset)
	@echo "rtl case cmpl_valid_no_reset: the core reset no longer clears cmpl_valid"
	@$(RUN_CHECK) --name check-reset-x --log $(CASES_DIR)/cmpl_valid_no_reset/rtl.log --pass 'RESET X PASS' --expect-fail 'RESET X FAIL' \
	  -- $(call reset_x_rtl,$(call case_files,cmpl_valid_no_reset))
	@$(call patched_rtl,lanes_relay_stages)
	@echo "rtl case lanes_relay_stages: three more register stages on the update lanes"
	@$(RUN_CHECK) --name check-latency --log $(CASES_DIR)/lanes_relay_stages/rtl.log --pass 'LATENCY PASS' --expect-fail 'LATENCY FAIL' \
	  -- $(call latency,$(call case_files,lanes_relay_stages))
	@mkdir -p $(CASES_DIR)/queue_bound_six
	@echo "bench case queue_bound_six: a bank queue bound of 6, below what queue_order reaches"
	@$(RUN_CHECK) --name check-queue-bound --log $(CASES_DIR)/queue_bound_six/bench.log --pass 'BENCH PASS' --expect-fail 'QUEUE FAIL' \
	  -- $(call queue_bound,tests/cases/sim/queue_bound_six.f)
	@echo "proof case queue_proof_demand_low: a demand bound of $(DEMAND_LOW), one below the proved figure"
	@$(RUN_CHECK) --name check-queue-proof --log $(CASES_DIR)/queue_proof_demand_low/proof.log --pass 'QUEUE PROOF PASS' \
	  --expect-fail 'QUEUE PROOF BREACH' -- $(call queue_proof,$(DEMAND_LOW),$(QUEUE_PROOF_LANE),$(CASES_DIR)/queue_proof_demand_low)
	@echo "proof case queue_proof_lane_low: a bound of $(LANE_LOW) lane entries, one below the proved figure"
	@$(RUN_CHECK) --name check-queue-proof --log $(CASES_DIR)/queue_proof_lane_low/proof.log --pass 'QUEUE PROOF PASS' \
	  --expect-fail 'QUEUE PROOF BREACH' -- $(call queue_proof,$(QUEUE_PROOF_DEMAND),$(LANE_LOW),$(CASES_DIR)/queue_proof_lane_low)
	@echo "proof case queue_proof_flag_free: a bank request beside the core's, on which mutant 27's flag parts from the design's"
	@$(RUN_CHECK) --name check-queue-proof --log $(CASES_DIR)/queue_proof_flag_free/proof.log --pass 'QUEUE PROOF PASS' \
	  --expect-fail 'QUEUE PROOF FAIL' -- $(call queue_flag_case,$(CASES_DIR)/queue_proof_flag_free)
	@echo "check-sim-cases: CASES PASS: scan_enable_open, chain_open, cmpl_valid_no_reset, lanes_relay_stages, queue_bound_six, \
	queue_proof_demand_low, queue_proof_lane_low and queue_proof_flag_free each failed its check"

clean-checks:
	rm -rf $(CHECKS_DIR)
