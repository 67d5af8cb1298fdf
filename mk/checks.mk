# Simulation checks of the netlist and the RTL

CHECKS_DIR := build/checks
CASES_DIR := $(CHECKS_DIR)/cases
SIM_NETLIST ?= $(FLOW_DIR)/place/place.v
SCAN_CHAINS := 12
CELL_MODELS := $(CHECKS_DIR)/cells.v
MACRO_MODELS := $(wildcard tb/macros/*.sv)
SIM_LIBRARIES := $(CELL_MODELS) $(MACRO_MODELS)
RUN_CHECK := python3 scripts/sim/run_check.py

.PHONY: check-sim check-scan check-reset-x check-reset-x-netlist check-latency check-sim-cases clean-checks

check-sim: check-scan check-reset-x check-reset-x-netlist check-latency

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

# bad inputs, each of which its check must fail
# Netlist cases reconnect one pin of a traced chain. RTL cases patch a copy of the design files.
scan_case = python3 scripts/sim/scan_case.py --netlist $(SIM_NETLIST) --cells $(CELL_MODELS) --case tests/cases/sim/$(1).json --output $(CASES_DIR)/$(1)/netlist.v
patched_rtl = rm -rf $(CASES_DIR)/$(1) && mkdir -p $(CASES_DIR)/$(1) && cp --parents $(DESIGN_FILES) $(CASES_DIR)/$(1) && patch -s -d $(CASES_DIR)/$(1) -p1 < tests/cases/sim/$(1).patch
case_files = $(addprefix $(CASES_DIR)/$(1)/,$(DESIGN_FILES))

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
	@echo "check-sim-cases: CASES PASS: scan_enable_open, chain_open, cmpl_valid_no_reset and lanes_relay_stages each failed its check"

clean-checks:
	rm -rf $(CHECKS_DIR)
