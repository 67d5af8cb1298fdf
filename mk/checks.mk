# Simulation checks of the netlist and the RTL

CHECKS_DIR := build/checks
CASES_DIR := $(CHECKS_DIR)/cases
SIM_NETLIST ?= $(FLOW_DIR)/place/place.v
SCAN_CHAINS := 12
CELL_MODELS := $(CHECKS_DIR)/cells.v
MACRO_MODELS := $(wildcard tb/macros/*.sv)
SIM_LIBRARIES := $(CELL_MODELS) $(MACRO_MODELS)
RUN_CHECK := python3 scripts/sim/run_check.py

.PHONY: check-sim check-scan check-reset-x check-reset-x-netlist check-latency check-queue-bound check-queue-proof check-gated-clocks \
	check-sim-cases check-period-cases check-reset-cases check-late-sync check-bench-periods bench-short-period clean-checks

check-sim: check-scan check-reset-x check-reset-x-netlist check-latency check-queue-bound check-queue-proof check-gated-clocks \
  check-late-sync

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
gated_clocks = $(call sim_command,$(BENCH_TOP),$(1) $(BENCH_SOURCES) tests/sim/gate_check.sv,$(SIM_LIBRARIES),$(2))
# the gate check's first known miss of the gate at path $(1) under the design, open where it should be shut
gate_miss = clock gate iocaste_mra_tb.u_gate_check.$(1): enable 1 and test enable 0, where its load condition gives 0 and 0
# the bench on design files $(2), built with defines $(1), with plusarg file $(3)
bench_on = $(call sim_command,$(BENCH_TOP),$(1) $(2) $(BENCH_SOURCES),$(SIM_LIBRARIES),$(3))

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
# With QUEUE_READ_PEAK set, queue_order must also bring a counter read to that demand. With 16 credits a read
# taken at the deepest fill brings a bank queue's demand to all 12 entries.
QUEUE_READ_PEAK ?= 12
# With SLOT_SEVEN_REACH set, the directed run must also merge on port 0 beside a slot 7 of 4 or more packets
# in bank 0, which the 16 credits allow (11 never fill slot 7).
SLOT_SEVEN_REACH ?= 1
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
	  if [ -n "$(SLOT_SEVEN_REACH)" ]; then echo +slot_seven_reach >> $(QUEUE_DIR)/$$run.f; fi; \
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

# every run of the bench at other clk periods, with hclk at 2.5 ns
# The runs go THREADS at a time on one simulator thread each. BENCH_PERIOD_RUNS, when set, names the runs
# to make (as bench_runs names them), else all of design.json's.
PERIODS_DIR = $(CHECKS_DIR)/bench_periods
BENCH_PERIODS ?= 0.80 0.91 1.0 1.24
BENCH_PERIOD_RUNS ?=
# the short set for continuous integration: the STATUS window and the clock crossings (tables), a fabric
# reset against a transfer in the core (reset_late_ack), a core reset against a read-and-clear
# (reset_snapshot) and both resets together (reset_both)
BENCH_SHORT_PERIOD := 0.91
BENCH_SHORT_RUNS := test=tables test=reset_late_ack test=reset_snapshot test=reset_both
period_run = $(RUN_CHECK) --name "bench {}" --log $(PERIODS_DIR)/{}.log --pass "BENCH PASS" \
  -- $(call bench_on,,$(DESIGN_FILES),$(PERIODS_DIR)/{}.f)

check-bench-periods: SIM_THREADS = 1
check-bench-periods: $(CELL_MODELS)
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_SOURCES)" || { echo "$@: design.json names no bench"; exit 1; }
	@test -n "$(BENCH_PERIODS)" || { echo "$@: no periods given"; exit 1; }
	@rm -rf $(PERIODS_DIR) && mkdir -p $(PERIODS_DIR)
	@runs=$$($(call bench_runs,$(PERIODS_DIR))) && test -n "$$runs" || { echo "$@: no bench runs in design.json"; exit 1; }; \
	if [ -n "$(BENCH_PERIOD_RUNS)" ]; then \
	  for run in $(BENCH_PERIOD_RUNS); do \
	    echo " $$runs " | grep -q " $$run " || { echo "$@: no run $$run in design.json"; exit 1; }; \
	  done; \
	  runs="$(BENCH_PERIOD_RUNS)"; \
	fi; \
	for period in $(BENCH_PERIODS); do \
	  mkdir -p $(PERIODS_DIR)/$$period; \
	  for run in $$runs; do \
	    { cat $(PERIODS_DIR)/$$run.f; echo +period_ns=$$period; } > $(PERIODS_DIR)/$$period/$$run.f; \
	    echo $$period/$$run; \
	  done; \
	done > $(PERIODS_DIR)/runs.txt; \
	xargs -P $(THREADS) -I {} sh -c '$(period_run)' < $(PERIODS_DIR)/runs.txt; status=$$?; \
	failed=$$(for name in $$(cat $(PERIODS_DIR)/runs.txt); do \
	  grep -q '^BENCH PASS' $(PERIODS_DIR)/$$name.log 2>/dev/null || echo $$name; done); \
	test $$status -eq 0 -a -z "$$failed" || { echo "$@: FAIL in" $$failed "(see $(PERIODS_DIR))"; exit 1; }; \
	echo "$@: BENCH PASS in all $$(wc -l < $(PERIODS_DIR)/runs.txt) runs, at clk periods $(BENCH_PERIODS) ns"

bench-short-period:
	@$(MAKE) --no-print-directory check-bench-periods BENCH_PERIODS=$(BENCH_SHORT_PERIOD) BENCH_PERIOD_RUNS="$(BENCH_SHORT_RUNS)" \
	  PERIODS_DIR=$(CHECKS_DIR)/bench_short

# bench runs with the acknowledge's synchronizer one hclk edge late
# An RTL simulation takes SYNC_STAGES edges in every synchronizer, where in silicon one that resolves late
# adds an edge of its clock. The model in tests/sim takes the RTL's place in this build and adds the edge in
# the instance that +late_sync names, and the bench widens the bounds that this crossing takes part in.
# reset_snapshot meets a read-and-clear's acknowledge with a core reset, which the late edge turns into an
# ERROR with the result held. tables, reset_fabric and reset_late_ack hold the widened bounds of the OKAY.
LATE_SYNC_DIR = $(CHECKS_DIR)/late_sync
LATE_SYNC_MODEL := tests/sim/mra_sync_late.sv
LATE_SYNC_NAME := u_ahb.u_acknowledge_to_fabric
LATE_SYNC_PERIOD := 1.0
LATE_SYNC_RUNS := test=reset_snapshot test=tables test=reset_fabric test=reset_late_ack
# design files $(1) with the late synchronizer model in place of mra_sync.sv
late_sync_files = $(patsubst %/mra_sync.sv,$(LATE_SYNC_MODEL),$(1))
# the bench on design files $(1) with the model, with plusarg files $(2)
late_sync_bench = $(call bench_on,+define+LATE_SYNC,$(call late_sync_files,$(1)),$(2))
late_sync_args = printf '+%s\n+period_ns=%s\n+late_sync=$(LATE_SYNC_NAME)\n' $(1) $(2)
late_sync_run = $(RUN_CHECK) --name "late sync {}" --log $(LATE_SYNC_DIR)/{}.log --pass "BENCH PASS" \
  -- $(call late_sync_bench,$(DESIGN_FILES),$(LATE_SYNC_DIR)/{}.f)

check-late-sync: SIM_THREADS = 1
check-late-sync: $(CELL_MODELS)
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_SOURCES)" || { echo "$@: design.json names no bench"; exit 1; }
	@test -f $(LATE_SYNC_MODEL) || { echo "$@: no synchronizer model $(LATE_SYNC_MODEL)"; exit 1; }
	@echo " $(DESIGN_FILES) " | grep -q '/mra_sync.sv ' || { echo "$@: no mra_sync.sv among the design files"; exit 1; }
	@rm -rf $(LATE_SYNC_DIR) && mkdir -p $(LATE_SYNC_DIR)
	@for run in $(LATE_SYNC_RUNS); do $(call late_sync_args,$$run,$(LATE_SYNC_PERIOD)) > $(LATE_SYNC_DIR)/$$run.f; done
	@echo $(LATE_SYNC_RUNS) | tr ' ' '\n' | xargs -P $(THREADS) -I {} sh -c '$(late_sync_run)'; status=$$?; \
	failed=$$(for run in $(LATE_SYNC_RUNS); do \
	  grep -q '^late synchronizer: .*$(LATE_SYNC_NAME) takes one more edge' $(LATE_SYNC_DIR)/$$run.log 2>/dev/null \
	    && grep -q '^BENCH PASS' $(LATE_SYNC_DIR)/$$run.log || echo $$run; done); \
	test $$status -eq 0 -a -z "$$failed" || { echo "$@: FAIL in" $$failed "(see $(LATE_SYNC_DIR))"; exit 1; }; \
	echo "$@: LATE SYNC PASS in $(words $(LATE_SYNC_RUNS)) runs at $(LATE_SYNC_PERIOD) ns with $(LATE_SYNC_NAME) one hclk edge late"

# every clock gate's enable against its load condition, in every cycle of every run of the bench with the
# gate check bound in, and every gate of the design seen open and shut over the runs
# A run counts only if the bench passed it as well, because a run that the bench failed or cut short
# covers less than its share.
GATES_DIR := $(CHECKS_DIR)/gated_clocks
# Every gate must be seen open and shut. A gate listed here (none with 16 credits, which fill queue slot 7)
# must instead be shut in every run.
GATES_NEVER_OPEN ?=

check-gated-clocks: $(CELL_MODELS)
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_SOURCES)" || { echo "$@: design.json names no bench"; exit 1; }
	@rm -rf $(GATES_DIR) && mkdir -p $(GATES_DIR)/runs
	@runs=$$($(call bench_runs,$(GATES_DIR)/runs)) && test -n "$$runs" || { echo "$@: no bench runs in design.json"; exit 1; }; \
	failed=""; \
	for run in $$runs; do \
	  $(RUN_CHECK) --name "$@ $$run" --log $(GATES_DIR)/runs/$$run.log --pass 'GATES ' \
	    -- $(call gated_clocks,$(DESIGN_FILES),$(GATES_DIR)/runs/$$run.f) || failed="$$failed $$run"; \
	  grep -m 1 '^BENCH ' $(GATES_DIR)/runs/$$run.log | sed 's/^/  bench verdict: /'; \
	done; \
	test -z "$$failed" || { echo "$@: FAIL in$$failed"; exit 1; }
	@$(RUN_CHECK) --name $@ --log $(GATES_DIR)/gates.log --pass 'GATES PASS' \
	  -- python3 scripts/sim/gate_runs.py $(foreach name,$(GATES_NEVER_OPEN),--never-open '$(name)') --logs $(GATES_DIR)/runs/*.log

# greatest demand on each bank's queue, proved on the walker's issue stage, the lanes, the bank and
# the AHB-Lite core of the RTL in QUEUE_PROOF_RTL, with the credits of its package
# The bounds are the smallest that prove with the 16 credits: a demand of all 12 entries with at most 11 lane
# entries held. The proof shows both reached, and the cases below show that one less is breached. THREADS bounds the solver processes at any time.
# Each bank is proved on its own harness rather than by a renaming argument, because the split credit
# and demand steps keep every step well within its time-out.
QUEUE_PROOF_DIR := $(CHECKS_DIR)/queue_proof
QUEUE_PROOF_RTL ?= rtl
QUEUE_PROOF_DEMAND ?= 12
QUEUE_PROOF_LANE ?= 11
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
# the bench, without its probe, on the patched copy of case $(1) with plusarg file $(2)
# With 16 credits the slot-seven scenario reads a wrong count under mutant 29's case.
SLOT_SEVEN_FAIL ?= MERGE COUNT FAIL
DEMAND_LOW = $(shell expr $(QUEUE_PROOF_DEMAND) - 1)
LANE_LOW = $(shell expr $(QUEUE_PROOF_LANE) - 1)

# bad inputs of the bounds that follow the clocks, each at every period of BENCH_PERIODS, and of the start
# guard, at a period on each side of its range, at the 2:1 lock and at a period where an hclk edge meets a clk edge
# The STATUS window, the order of updates against a read, the read's late entry and the ready signals after a
# core reset are RTL and bench cases.
# The reset cases ask for a reset one picosecond shorter than the minimum at their period, so each names
# its period in its file.
PERIOD_CASES_DIR = $(CASES_DIR)/periods
comma := ,
# plusarg files $(1) from tests/cases/sim, at the period of the loop below
period_plusargs = $(addprefix tests/cases/sim/,$(1)) $(PERIOD_CASES_DIR)/$$period.f
# case $(2) under check $(1), with log $(3), which must fail with text $(4), as command $(5)
period_case = $(RUN_CHECK) --name "$(1) $$period" --log $(CASES_DIR)/$(2)/$(3)_$$period.log --pass 'BENCH PASS' \
  --expect-fail $(4) -- $(5) || failed="$$failed $(2)@$$period";
# the bench, with or without its probe ($(1)), on the patched copy of case $(2) or the design, with plusarg files $(3)
period_rtl_bench = $(call bench_on,$(1),$(call case_files,$(2)),$(call period_plusargs,$(3)))
period_bench = $(call bench_on,,$(DESIGN_FILES),$(call period_plusargs,$(1)))
leave_text = 'LEAVE_AT_ZERO: expected $(1)$(comma) seen $(2)'

check-period-cases: $(CELL_MODELS)
	@$(call patched_rtl,leave_clear_ignored)
	@$(call patched_rtl,leave_set_lost)
	@$(call patched_rtl,leave_clear_wins)
	@$(call patched_rtl,merge_ahead_of_read)
	@$(call patched_rtl,memb_ready_late)
	@rm -rf $(PERIOD_CASES_DIR) $(CASES_DIR)/read_wait_late $(CASES_DIR)/read_wait_late_order $(CASES_DIR)/core_reset_short \
	  $(CASES_DIR)/fabric_reset_short $(CASES_DIR)/guard
	@mkdir -p $(PERIOD_CASES_DIR) $(CASES_DIR)/read_wait_late $(CASES_DIR)/read_wait_late_order $(CASES_DIR)/core_reset_short \
	  $(CASES_DIR)/fabric_reset_short $(CASES_DIR)/guard
	@echo "rtl case leave_clear_ignored: a STATUS write of 1 no longer clears LEAVE_AT_ZERO"
	@echo "rtl case leave_set_lost: a leave at 0 no longer sets LEAVE_AT_ZERO"
	@echo "rtl case leave_clear_wins: a clear of LEAVE_AT_ZERO beats a leave at 0 that sets it on the same edge"
	@echo "rtl case merge_ahead_of_read: an update may merge into an entry ahead of a queued read of its row"
	@echo "rtl case memb_ready_late: memb_ready rises one cycle later after a core reset"
	@echo "bench case read_wait_late: the held read's sweep starts after its updates have gone"
	@echo "bench case read_wait_late_order: the same sweep, in which no read of the held counter leaves out a later update"
	@echo "bench cases core_reset_short and fabric_reset_short: a reset one step shorter than the minimum at its period"
	@failed=""; \
	for period in $(BENCH_PERIODS); do \
	  echo +period_ns=$$period > $(PERIOD_CASES_DIR)/$$period.f; \
	  test -f tests/cases/sim/core_reset_short_$$period.f || { echo "$@: no core reset case for $$period ns"; exit 1; }; \
	  $(call period_case,bench tables,leave_clear_ignored,bench,$(call leave_text,0,1),$(call \
	    period_rtl_bench,,leave_clear_ignored,bench_tables.f)) \
	  $(call period_case,bench tables,leave_set_lost,bench,$(call leave_text,1,0),$(call \
	    period_rtl_bench,,leave_set_lost,bench_tables.f)) \
	  $(call period_case,bench tables,leave_clear_wins,bench,"no set on the clear's own edge",$(call \
	    period_rtl_bench,,leave_clear_wins,bench_tables.f)) \
	  $(call period_case,check-queue-bound,merge_ahead_of_read,probe,'MERGE FAIL',$(call \
	    period_rtl_bench,+define+QUEUE_PROBE,merge_ahead_of_read,merge_ahead_of_read.f)) \
	  $(call period_case,bench,merge_ahead_of_read,bench,'ORDER FAIL',$(call \
	    period_rtl_bench,,merge_ahead_of_read,merge_ahead_of_read.f)) \
	  $(call period_case,check-queue-bound,read_wait_late,bench,'READ WAIT FAIL: no update met an older entry',$(call \
	    queue_bound,$(call period_plusargs,read_wait_late.f))) \
	  $(call period_case,bench,read_wait_late_order,bench,'no read of the held counter left out',$(call \
	    period_bench,read_wait_late.f)) \
	  $(call period_case,bench,core_reset_short,bench,'ns asked$(comma) shorter than the minimum',$(call \
	    period_bench,core_reset_short_$$period.f)) \
	  $(call period_case,bench,fabric_reset_short,bench,'hclk cycles asked$(comma) shorter than the minimum',$(call \
	    period_bench,fabric_reset_short.f)) \
	  $(call period_case,bench reset_core,memb_ready_late,bench,'memb_ready rose 5 cycles after rst_n',$(call \
	    period_rtl_bench,,memb_ready_late,bench_reset_core.f)) \
	done; \
	for guard in below:'is outside the range of 0.800 to 1.250 ns' lock:'the clocks are locked at 2:1' \
	  above:'is outside the range of 0.800 to 1.250 ns' meet:'an hclk edge at 331.627 ns falls on the time step of a clk edge'; do \
	  name=$${guard%%:*}; expected=$${guard#*:}; \
	  $(RUN_CHECK) --name "bench guard_$$name" --log $(CASES_DIR)/guard/$$name.log --pass 'BENCH PASS' --expect-fail "$$expected" \
	    -- $(call bench_on,,$(DESIGN_FILES),tests/cases/sim/guard_$$name.f) || failed="$$failed guard_$$name"; \
	done; \
	test -z "$$failed" || { echo "$@: FAIL in$$failed"; exit 1; }; \
	echo "$@: CASES PASS: leave_clear_ignored, leave_set_lost, leave_clear_wins, merge_ahead_of_read (twice), read_wait_late, \
	read_wait_late_order, core_reset_short, fabric_reset_short and memb_ready_late each failed its check at $(BENCH_PERIODS) ns, \
	and guard_below, guard_lock, guard_above and guard_meet failed the start guard"

# bad inputs of the reset checks, each a patch that brings back one behaviour of release 1.7's RTL
# A fabric reset just after a read-and-clear's OKAY reaches the core within release 1.7's delivery window only
# where that window is long, so held_delivery_window's fabric case runs at 0.91, 1.0 and 1.24 ns. At 0.80 ns
# the window closes before the reset arrives. Its case of a core reset at the acknowledge needs the build of
# check-late-sync.
RESET_CASES_DIR = $(CASES_DIR)/reset
RESET_WINDOW_PERIODS ?= 0.91 1.0 1.24
# case $(2) under check $(1) at the period of the loop below, with log $(3), which must fail with text $(4), as
# command $(5)
reset_case = $(RUN_CHECK) --name "$(1) $$period" --log $(RESET_CASES_DIR)/$(3)_$$period.log --pass 'BENCH PASS' \
  --expect-fail $(4) -- $(5) || failed="$$failed $(2)@$$period";
# plusarg file of run $(1) at the period of the loop below
reset_plusargs = $(RESET_CASES_DIR)/$(1)_$$period.f
reset_bench = $(call bench_on,,$(call case_files,$(1)),$(call reset_plusargs,$(2)))

check-reset-cases: $(CELL_MODELS)
	@$(call patched_rtl,readies_ungated)
	@$(call patched_rtl,reset_state_wait)
	@$(call patched_rtl,held_delivery_window)
	@$(call patched_rtl,outcome_ignores_reset)
	@rm -rf $(RESET_CASES_DIR) && mkdir -p $(RESET_CASES_DIR)
	@echo "rtl case readies_ungated: desc_ready and memb_ready come straight from their registers, which fall one clk edge after the synchronized core reset"
	@echo "rtl case reset_state_wait: the core's reset state waits for a raised acknowledge to fall"
	@echo "rtl case held_delivery_window: the request falls as the data phase ends, and SNAPSHOT_HELD clears after a delivery window unless a fabric reset reaches the core within it"
	@echo "rtl case outcome_ignores_reset: the request falls with outcome 1 after every data phase that reached its end, whatever hresetn was at its last edge"
	@failed=""; \
	for period in $(BENCH_PERIODS); do \
	  for run in reset_core reset_fabric; do printf '+test=%s\n+period_ns=%s\n' $$run $$period > $(call reset_plusargs,$${run}); done; \
	  $(call reset_case,bench reset_core,readies_ungated,readies_ungated,'STREAM RESET FAIL: memb_ready not low at clk edge 3 after rst_n fell$(comma) where it is low after edge 2$(comma) with a word offered',$(call \
	    reset_bench,readies_ungated,reset_core)) \
	  $(call reset_case,bench reset_core,reset_state_wait,reset_state_wait,'RESET LEAVE FAIL',$(call reset_bench,reset_state_wait,reset_core)) \
	  $(call reset_case,bench reset_fabric,outcome_ignores_reset,outcome_ignores_reset,'data phase$(comma) and SNAPSHOT_HELD is clear',$(call \
	    reset_bench,outcome_ignores_reset,reset_fabric)) \
	done; \
	for period in $(RESET_WINDOW_PERIODS); do \
	  printf '+test=reset_fabric\n+period_ns=%s\n' $$period > $(call reset_plusargs,reset_fabric); \
	  $(call reset_case,bench reset_fabric,held_delivery_window,held_delivery_window,'SNAPSHOT_HELD is set$(comma) so software counts',$(call \
	    reset_bench,held_delivery_window,reset_fabric)) \
	done; \
	period=$(LATE_SYNC_PERIOD); \
	$(call late_sync_args,test=reset_snapshot,$$period) > $(call reset_plusargs,late_reset_snapshot); \
	$(call reset_case,check-late-sync reset_snapshot,held_delivery_window,held_delivery_window_late,'ACK RESET FAIL',$(call \
	  late_sync_bench,$(call case_files,held_delivery_window),$(call reset_plusargs,late_reset_snapshot))) \
	test -z "$$failed" || { echo "$@: FAIL in$$failed"; exit 1; }; \
	echo "$@: CASES PASS: readies_ungated, reset_state_wait and outcome_ignores_reset each failed its check at $(BENCH_PERIODS) ns, \
	held_delivery_window failed the held check at $(RESET_WINDOW_PERIODS) ns and check-late-sync's reset_snapshot at $(LATE_SYNC_PERIOD) ns"

check-sim-cases: $(CELL_MODELS) check-period-cases check-reset-cases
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
	@mkdir -p $(CASES_DIR)/slot_ages_phase_one
	@echo "bench case slot_ages_phase_one: the slot-age scenario in phase 1 alone, which misses its arrangement"
	@$(RUN_CHECK) --name check-queue-bound --log $(CASES_DIR)/slot_ages_phase_one/bench.log --pass 'BENCH PASS' \
	  --expect-fail 'SLOT AGES FAIL' -- $(call queue_bound,tests/cases/sim/slot_ages_phase_one.f)
	@$(call patched_rtl,slot_seven_unreached)
	@echo "rtl case slot_seven_unreached: the slot-seven reach required of a copy with release 1.2's 11 credits, which never fill slot 7"
	@$(RUN_CHECK) --name check-queue-bound --log $(CASES_DIR)/slot_seven_unreached/bench.log --pass 'BENCH PASS' \
	  --expect-fail 'SLOT SEVEN REACH FAIL' \
	  -- $(call bench_on,+define+QUEUE_PROBE,$(call case_files,slot_seven_unreached),tests/cases/sim/slot_seven_unreached.f)
	@$(call patched_rtl,queue_target_seven_stuck)
	@echo "rtl case queue_target_seven_stuck: bank 0's port-0 add also takes bit 2 of slot 7's packet delta"
	@$(RUN_CHECK) --name check-queue-bound --log $(CASES_DIR)/queue_target_seven_stuck/bench.log --pass 'BENCH PASS' \
	  --expect-fail '$(SLOT_SEVEN_FAIL)' \
	  -- $(call bench_on,+define+QUEUE_PROBE,$(call case_files,queue_target_seven_stuck),tests/cases/sim/queue_target_seven_stuck.f)
	@echo "proof case queue_proof_demand_low: a demand bound of $(DEMAND_LOW), one below the proved figure"
	@$(RUN_CHECK) --name check-queue-proof --log $(CASES_DIR)/queue_proof_demand_low/proof.log --pass 'QUEUE PROOF PASS' \
	  --expect-fail 'QUEUE PROOF BREACH' -- $(call queue_proof,$(DEMAND_LOW),$(QUEUE_PROOF_LANE),$(CASES_DIR)/queue_proof_demand_low)
	@echo "proof case queue_proof_lane_low: a bound of $(LANE_LOW) lane entries, one below the proved figure"
	@$(RUN_CHECK) --name check-queue-proof --log $(CASES_DIR)/queue_proof_lane_low/proof.log --pass 'QUEUE PROOF PASS' \
	  --expect-fail 'QUEUE PROOF BREACH' -- $(call queue_proof,$(QUEUE_PROOF_DEMAND),$(LANE_LOW),$(CASES_DIR)/queue_proof_lane_low)
	@echo "proof case queue_proof_flag_free: a bank request beside the core's, on which mutant 27's flag parts from the design's"
	@$(RUN_CHECK) --name check-queue-proof --log $(CASES_DIR)/queue_proof_flag_free/proof.log --pass 'QUEUE PROOF PASS' \
	  --expect-fail 'QUEUE PROOF FLAG PARTS' -- $(call queue_flag_case,$(CASES_DIR)/queue_proof_flag_free)
	@$(call patched_rtl,gate_table_read_idle)
	@echo "rtl case gate_table_read_idle: mutant 102, the group table's read-back gate open in every cycle without a write"
	@$(RUN_CHECK) --name check-gated-clocks --log $(CASES_DIR)/gate_table_read_idle/bench.log --pass 'GATES ' \
	  --expect-fail '$(call gate_miss,u_group_table.u_ahb_read_gate)' \
	  -- $(call gated_clocks,$(call case_files,gate_table_read_idle),tests/cases/sim/gate_tables.f)
	@$(call patched_rtl,gate_chunk_read_on_write)
	@echo "rtl case gate_chunk_read_on_write: mutant 107, the walker's chunk read-back gates also open on a chunk write"
	@$(RUN_CHECK) --name check-gated-clocks --log $(CASES_DIR)/gate_chunk_read_on_write/bench.log --pass 'GATES ' \
	  --expect-fail '$(call gate_miss,u_walker.rdata[0].u_rdata_gate)' \
	  -- $(call gated_clocks,$(call case_files,gate_chunk_read_on_write),tests/cases/sim/gate_tables.f)
	@$(call patched_rtl,gate_staging_undispatched)
	@echo "rtl case gate_staging_undispatched: mutant 108, staging word 0's gate open while a chunk write of word 0 waits"
	@$(RUN_CHECK) --name check-gated-clocks --log $(CASES_DIR)/gate_staging_undispatched/bench.log --pass 'GATES ' \
	  --expect-fail '$(call gate_miss,u_ahb.u_core.staging_word[0].u_staging_gate)' \
	  -- $(call gated_clocks,$(call case_files,gate_staging_undispatched),tests/cases/sim/gate_tables.f)
	@$(call patched_rtl,gate_counter_write_on_issue)
	@echo "rtl case gate_counter_write_on_issue: the counter macros' write gates also open on an issue"
	@$(RUN_CHECK) --name check-gated-clocks --log $(CASES_DIR)/gate_counter_write_on_issue/bench.log --pass 'GATES ' \
	  --expect-fail '$(call gate_miss,bank[3].u_bank.u_pipe_1.u_sram.u_write_gate)' \
	  -- $(call gated_clocks,$(call case_files,gate_counter_write_on_issue),tests/cases/sim/gate_tables.f)
	@$(call patched_rtl,gate_unchecked)
	@echo "rtl case gate_unchecked: a clock gate added to the descriptor input, with no load condition in the check"
	@$(RUN_CHECK) --name check-gated-clocks --log $(CASES_DIR)/gate_unchecked/bench.log --pass 'GATES ' \
	  --expect-fail 'GATE FAIL, unpaired gates' -- $(call gated_clocks,$(call case_files,gate_unchecked),tests/cases/sim/gate_tables.f)
	@mkdir -p $(CASES_DIR)/gate_bench_fail
	@echo "rtl case gate_bench_fail: leave_clear_wins's copy, which fails the bench but leaves every gate matched"
	@$(RUN_CHECK) --name check-gated-clocks --log $(CASES_DIR)/gate_bench_fail/tables.log --pass 'GATES ' --quiet \
	  -- $(call gated_clocks,$(call case_files,leave_clear_wins),tests/cases/sim/gate_tables.f)
	@$(RUN_CHECK) --name check-gated-clocks --log $(CASES_DIR)/gate_bench_fail/gates.log --pass 'GATES PASS' \
	  --expect-fail 'no BENCH PASS from the bench (BENCH FAIL' \
	  -- python3 scripts/sim/gate_runs.py $(foreach name,$(GATES_NEVER_OPEN),--never-open '$(name)') \
	  --logs $(CASES_DIR)/gate_bench_fail/tables.log
	@mkdir -p $(CASES_DIR)/gate_one_run
	@echo "bench case gate_one_run: the tables run alone, which leaves gates that other runs open shut"
	@$(RUN_CHECK) --name check-gated-clocks --log $(CASES_DIR)/gate_one_run/tables.log --pass 'GATES ' --quiet \
	  -- $(call gated_clocks,$(DESIGN_FILES),tests/cases/sim/gate_tables.f)
	@$(RUN_CHECK) --name check-gated-clocks --log $(CASES_DIR)/gate_one_run/gates.log --pass 'GATES PASS' --expect-fail 'GATES FAIL' \
	  -- python3 scripts/sim/gate_runs.py $(foreach name,$(GATES_NEVER_OPEN),--never-open '$(name)') \
	  --logs $(CASES_DIR)/gate_one_run/tables.log
	@echo "check-sim-cases: CASES PASS: the cases of check-period-cases, scan_enable_open, chain_open, cmpl_valid_no_reset, \
	lanes_relay_stages, queue_bound_six, slot_seven_unreached, slot_ages_phase_one, queue_target_seven_stuck, \
	queue_proof_demand_low, queue_proof_lane_low, queue_proof_flag_free, gate_table_read_idle, \
	gate_chunk_read_on_write, gate_staging_undispatched, gate_counter_write_on_issue, gate_unchecked, gate_bench_fail and \
	gate_one_run each failed its check"

clean-checks:
	rm -rf $(CHECKS_DIR)
