# Iocaste-MRA implementation flow

include tools/*.mk
-include mk/*.mk

export DESIGN_TOP := iocaste_mra
export FLOW_DIR := build/flow
export THREADS ?= 4
ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow scripts, whose platforms folder holds the ASAP7 kit)
endif
export FLOW_HOME
ifeq ($(origin DESIGN_FILES), undefined)
DESIGN_FILES := $(shell python3 scripts/design_files.py)
endif
export DESIGN_FILES
export KIT_SLOW_LIBS := $(shell echo 'source flow/kit.tcl; puts [kit_libs slow]' | tclsh)
KIT_LEFS := $(shell echo 'source flow/kit.tcl; puts [concat $$kit_cell_lefs $$kit_macro_lefs]' | tclsh)

STAGE := python3 scripts/stage.py
SDC_FILES := $(wildcard constraints/*.sdc)
# A trial at another core clock period (CLK_PERIOD_PS, in ps) keys every stage on a file that holds it.
ifdef CLK_PERIOD_PS
export CLK_PERIOD_PS
CLK_PERIOD_FILE := $(FLOW_DIR)/clk_period_ps.txt
$(shell mkdir -p $(FLOW_DIR) && echo $(CLK_PERIOD_PS) > $(CLK_PERIOD_FILE))
SDC_FILES += $(CLK_PERIOD_FILE)
endif
FLOW_LIBRARY := flow/lib.tcl flow/kit.tcl flow/settings.tcl $(LAYOUT_HOOKS)
SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_TOP).v
PLACED_DEF := $(FLOW_DIR)/place/place.def
FINAL_DEF := $(FLOW_DIR)/final/$(DESIGN_TOP).def
FINAL_GDS := $(FLOW_DIR)/final/$(DESIGN_TOP).gds
FINAL_NETLIST := $(FLOW_DIR)/final/$(DESIGN_TOP).v
FINAL_SPEF := $(FLOW_DIR)/final/final.spef
# values of flow/kit.tcl, as Tcl substitutes them in a string
kit = $(shell echo 'source flow/kit.tcl; puts "$(1)"' | tclsh)
export SYNTH_NETLIST

.PHONY: all synth floorplan pdn place picture check-targets check-cases equiv early ci-flow report \
	cts route eco final handoff timing-reports idle-power idle-power-measure power-parts clock-layers spares fill check-layout signoff signoff-one \
	clean

all: place picture check-targets equiv report

# synthesis
synth:
	@test -n "$(DESIGN_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(STAGE) synth --dir $(FLOW_DIR)/synth --tool $(SYNTH_TOOL) \
	  --inputs $(DESIGN_FILES) $(SDC_FILES) flow/kit.tcl tools/synth.tcl \
	  --outputs $(SYNTH_NETLIST) $(FLOW_DIR)/synth/words.v -- $(call synth_command,$(FLOW_DIR)/synth)
	@$(call synth_log_check,$(FLOW_DIR)/synth/synth.log)

# layout stages
floorplan: synth
	$(STAGE) floorplan --dir $(FLOW_DIR)/floorplan --tool $(LAYOUT_TOOL) \
	  --inputs $(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_LIBRARY) flow/scan.tcl flow/frozen_pins.tcl flow/floorplan.tcl \
	  --outputs $(FLOW_DIR)/floorplan/floorplan.odb -- $(call layout_command,flow/floorplan.tcl)

pdn: floorplan
	$(STAGE) pdn --dir $(FLOW_DIR)/pdn --tool $(LAYOUT_TOOL) \
	  --inputs $(FLOW_DIR)/floorplan/floorplan.odb $(FLOW_LIBRARY) flow/pdn.tcl \
	  --outputs $(FLOW_DIR)/pdn/pdn.odb -- $(call layout_command,flow/pdn.tcl)

place: pdn
	$(STAGE) place --dir $(FLOW_DIR)/place --tool $(LAYOUT_TOOL) \
	  --inputs $(FLOW_DIR)/pdn/pdn.odb $(SDC_FILES) $(FLOW_LIBRARY) flow/scan.tcl flow/spares.tcl flow/place.tcl \
	  --outputs $(FLOW_DIR)/place/place.odb $(PLACED_DEF) $(FLOW_DIR)/place/place.v \
	  -- $(call layout_command,flow/place.tcl)

cts: place
	$(STAGE) cts --dir $(FLOW_DIR)/cts --tool $(LAYOUT_TOOL) \
	  --inputs $(FLOW_DIR)/place/place.odb $(SDC_FILES) $(FLOW_LIBRARY) flow/scan.tcl flow/clock_gates.tcl flow/spares.tcl flow/cts.tcl \
	  --outputs $(FLOW_DIR)/cts/cts.odb -- $(call layout_command,flow/cts.tcl)

route: cts
	$(STAGE) route --dir $(FLOW_DIR)/route --tool $(LAYOUT_TOOL) \
	  --inputs $(FLOW_DIR)/cts/cts.odb $(SDC_FILES) $(FLOW_LIBRARY) flow/route.tcl \
	  --outputs $(FLOW_DIR)/route/route.odb -- $(call layout_command,flow/route.tcl)

eco: route
	$(STAGE) eco --dir $(FLOW_DIR)/eco --tool $(LAYOUT_TOOL) \
	  --inputs $(FLOW_DIR)/route/route.odb $(SDC_FILES) $(FLOW_LIBRARY) flow/eco.tcl \
	  --outputs $(FLOW_DIR)/eco/eco.odb -- $(call layout_command,flow/eco.tcl)

# final layout: DEF, netlist and parasitics, then the GDS, which KLayout merges from the DEF and the kit's cells
# An ECO flow names its own stage before this one.
FINAL_FROM = eco

final: $(FINAL_FROM)
	$(STAGE) final --dir $(FLOW_DIR)/final --tool $(LAYOUT_TOOL) \
	  --inputs $(FLOW_DIR)/eco/eco.odb $(SDC_FILES) $(FLOW_LIBRARY) flow/final.tcl \
	  --outputs $(FLOW_DIR)/final/final.odb $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) -- $(call layout_command,flow/final.tcl)
	$(STAGE) gds --dir $(FLOW_DIR)/gds --inputs $(FINAL_DEF) flow/kit.tcl scripts/merge_gds.py \
	  --outputs $(FINAL_GDS) \
	  -- klayout -zz -r scripts/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$(FINAL_GDS) -rd top=$(DESIGN_TOP) \
	  -rd tech=$(call kit,$$kit_layer_tech) -rd lefs="$(call kit,$$kit_tech_lef $$kit_cell_lefs $$kit_macro_lefs)" \
	  -rd cells="$(call kit,$$kit_cell_gds)" -rd empty='$(call kit,$$kit_empty_cells)'
	$(STAGE) final-picture --dir $(FLOW_DIR)/final_picture --inputs $(FINAL_DEF) flow/picture.tcl \
	  --outputs $(FLOW_DIR)/final_picture/layout.png \
	  -- env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FLOW_DIR)/final_picture/layout.png \
	  PICTURE_RESOLUTION=0.4 openroad -gui -no_init -no_splash flow/picture.tcl

# own checks of the final layout
LAYOUT_CHECKS := $(FLOW_DIR)/checks
SIGNOFF_OUT := build/signoff/$(DESIGN_TOP)
KIT_ALL_LEFS := $(call kit,$$kit_tech_lef $$kit_cell_lefs $$kit_macro_lefs)
clock_slew_check = python3 scripts/check_clock_slew.py --netlist $(FINAL_NETLIST) --top $(DESIGN_TOP) --spef $(FINAL_SPEF) \
  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --limit-ps 40 --out $(LAYOUT_CHECKS)/clock_slew
clock_layers_check = python3 scripts/check_clock_layers.py --def $(FINAL_DEF) --lefs $(KIT_ALL_LEFS) \
  --out $(LAYOUT_CHECKS)/clock_layers.txt
slvt_check = python3 scripts/check_slvt.py --netlist $(FINAL_NETLIST) --limit-pct 32
gated_share_check = $(MAKE) --no-print-directory $(CELL_MODELS) && python3 scripts/check_gated_share.py \
  --netlist $(FINAL_NETLIST) --cells $(CELL_MODELS) --gates $(LAYOUT_CHECKS)/gates.tsv
own_cases_check = $(MAKE) --no-print-directory $(CELL_MODELS) && KIT_LEFS='$(KIT_ALL_LEFS)' CELL_MODELS=$(CELL_MODELS) \
  CASES_OUT=$(LAYOUT_CHECKS)/cases python3 scripts/check_own_cases.py
TARGETS_FLOORPLAN = $(FLOW_DIR)/floorplan/floorplan.def
targets_check = python3 scripts/check_targets.py --floorplan $(TARGETS_FLOORPLAN) --placed $(1) \
  --settings flow/settings.tcl --frozen-pins flow/frozen_pins.tcl --lefs $(KIT_LEFS)
# spare cells of the final layout: groups, flops' clocks and chains, and the reach of each kind
spares_check = mkdir -p $(REPORTS_DIR) && python3 scripts/list_spares.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --lefs $(KIT_ALL_LEFS) \
  --settings flow/settings.tcl --out $(REPORTS_DIR)/spares.txt --excerpt $(REPORTS_DIR)/spares_excerpt.txt $(if $(SPARES_BASE_DEF),--base-def $(SPARES_BASE_DEF))
spare_cases_check = python3 scripts/spare_cases.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --lefs $(KIT_ALL_LEFS) \
  --settings flow/settings.tcl --out $(LAYOUT_CHECKS)/spare_cases $(if $(SPARES_BASE_DEF),--base-def $(SPARES_BASE_DEF))
# decaps and fillers of the final layout by size and flavour
fill_check = mkdir -p $(REPORTS_DIR) && python3 scripts/check_fill.py --def $(FINAL_DEF) --lefs $(KIT_ALL_LEFS) \
  --out $(REPORTS_DIR)/fill.txt
fill_cases_check = python3 scripts/fill_cases.py --def $(FINAL_DEF) --lefs $(KIT_ALL_LEFS) --out $(LAYOUT_CHECKS)/fill_cases
# simulation checks of mk/checks.mk on the final netlist, with their logs beside the other checks
final_sim_check = $(MAKE) --no-print-directory SIM_NETLIST=$(FINAL_NETLIST) CHECKS_DIR=$(LAYOUT_CHECKS)/sim $(1)
LAYOUT_CHECK_LIST = --check "clock slew=$(clock_slew_check)" --check "clock layers=$(clock_layers_check)" \
  --check "slvt share=$(slvt_check)" --check "gated share=$(gated_share_check)" \
  --check "idle power=$(idle_power_check)" \
  --check "targets=$(call targets_check,$(FINAL_DEF))" \
  --check "spares=$(spares_check)" --check "spare cases=$(spare_cases_check)" \
  --check "fill=$(fill_check)" --check "fill cases=$(fill_cases_check)" \
  --check "scan shift=$(call final_sim_check,check-scan)" \
  --check "reset X netlist=$(call final_sim_check,check-reset-x-netlist)" \
  --check "reset X rtl=$(call final_sim_check,check-reset-x)" --check "latency rtl=$(call final_sim_check,check-latency)" \
  --check "queue bound rtl=$(call final_sim_check,check-queue-bound)" \
  --check "gated clocks rtl=$(call final_sim_check,check-gated-clocks)" \
  --check "bench periods rtl=$(call final_sim_check,check-bench-periods)" \
  --check "late sync rtl=$(call final_sim_check,check-late-sync)" \
  --check "queue proof=$(call final_sim_check,check-queue-proof)" \
  --check "own check cases=$(own_cases_check)" --check "sim check cases=$(call final_sim_check,check-sim-cases)" \
  --check "user term cases=$(call final_sim_check,check-user-term-cases)" \
  --check "user case inputs=$(call final_sim_check,check-user-case-inputs)"

check-layout: final
	python3 scripts/run_checks.py --logs $(LAYOUT_CHECKS) $(LAYOUT_CHECK_LIST)

# hand-off views of the final layout
HANDOFF_DIR := build/handoff
HANDOFF_INPUTS := $(FLOW_DIR)/final/final.odb $(FINAL_SPEF) $(SDC_FILES) $(FLOW_LIBRARY) flow/handoff.tcl
# stage $(1), with the settings $(2) of flow/handoff.tcl, writes file $(3)
handoff_stage = $(STAGE) handoff-$(1) --dir $(FLOW_DIR)/handoff/$(1) --tool $(LAYOUT_TOOL) --inputs $(HANDOFF_INPUTS) \
  --outputs $(HANDOFF_DIR)/$(3) -- env $(2) HANDOFF_FILE=$(HANDOFF_DIR)/$(3) HANDOFF_WORK=$(FLOW_DIR)/handoff/$(1) \
  $(call layout_command,flow/handoff.tcl)

handoff: final timing-reports clock-layers
	$(call handoff_stage,abstract,HANDOFF_VIEW=abstract,$(DESIGN_TOP).lef)
	$(call handoff_stage,SS,HANDOFF_VIEW=timing HANDOFF_CORNER=slow,$(DESIGN_TOP)_SS.lib)
	$(call handoff_stage,TT,HANDOFF_VIEW=timing HANDOFF_CORNER=typical,$(DESIGN_TOP)_TT.lib)
	$(call handoff_stage,FF,HANDOFF_VIEW=timing HANDOFF_CORNER=fast,$(DESIGN_TOP)_FF.lib)
	$(call handoff_stage,func,HANDOFF_VIEW=constraints HANDOFF_MODE=func,$(DESIGN_TOP)_func.sdc)
	$(call handoff_stage,shift,HANDOFF_VIEW=constraints HANDOFF_MODE=shift,$(DESIGN_TOP)_shift.sdc)
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(HANDOFF_DIR)/
	cp $(FINAL_SPEF) $(HANDOFF_DIR)/$(DESIGN_TOP).spef

# timing reports of the final layout with its parasitics, one session for each mode and corner
REPORTS_DIR := build/reports
TIMING_DIR = $(REPORTS_DIR)/timing
TIMING_INPUTS = $(FINAL_NETLIST) $(FINAL_SPEF) $(SDC_FILES) $(FLOW_LIBRARY) flow/timing_reports.tcl
# session of mode $(1) at corner $(2), with the reports $(3)
timing_session = $(STAGE) timing-$(1)-$(2) --dir $(FLOW_DIR)/timing_$(1)_$(2) --tool $(LAYOUT_TOOL) --inputs $(TIMING_INPUTS) \
  --outputs $(foreach report,$(3),$(TIMING_DIR)/$(1)_$(2)_$(report).rpt) \
  -- env TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_CHECKS="$(3)" TIMING_NETLIST=$(FINAL_NETLIST) TIMING_SPEF=$(FINAL_SPEF) \
  TIMING_SDC=constraints/$(1).sdc TIMING_REPORT_DIR=$(TIMING_DIR) $(call layout_command,flow/timing_reports.tcl)
TIMING_REPORTS = $(foreach report,SS_setup SS_hold_aged SS_hold_fresh FF_hold_aged FF_hold_fresh,$(TIMING_DIR)/func_$(report).rpt) \
  $(foreach report,SS_setup FF_setup SS_hold_aged SS_hold_fresh FF_hold_aged FF_hold_fresh,$(TIMING_DIR)/shift_$(report).rpt)

timing-reports: final
	$(STAGE) gate-timing --dir $(FLOW_DIR)/gate_timing --tool $(LAYOUT_TOOL) \
	  --inputs $(FINAL_NETLIST) $(FINAL_SPEF) $(SDC_FILES) $(FLOW_LIBRARY) flow/clock_gates.tcl flow/gate_timing.tcl \
	  --outputs $(REPORTS_DIR)/gate_timing.txt -- env TIMING_NETLIST=$(FINAL_NETLIST) TIMING_SPEF=$(FINAL_SPEF) \
	  GATE_REPORT=$(REPORTS_DIR)/gate_timing.txt $(call layout_command,flow/gate_timing.tcl)
	$(call timing_session,func,SS,setup hold_aged hold_fresh)
	$(call timing_session,func,FF,hold_aged hold_fresh)
	$(call timing_session,shift,SS,setup hold_aged hold_fresh)
	$(call timing_session,shift,FF,setup hold_aged hold_fresh)
	python3 scripts/timing_excerpt.py $(TIMING_REPORTS) --out $(REPORTS_DIR)/timing_excerpt.txt

# idle power of the final layout: the idle bench's dump on the final netlist, then power at the typical corner
IDLE_DIR := $(FLOW_DIR)/idle
stated_macro_mw := $(shell python3 -c 'import tomllib; \
  print(" ".join(f"{k} {v}" for k, v in tomllib.load(open("signoff/$(DESIGN_TOP).limits.toml", "rb"))["power"]["macro_mw"].items()))')
idle_power_check = $(MAKE) --no-print-directory idle-power-measure

idle-power: final
	$(idle_power_check)

idle-power-measure: $(CELL_MODELS)
	@$(call netlist_present,$(FINAL_NETLIST),$@)
	rm -rf $(IDLE_DIR) && mkdir -p $(IDLE_DIR)
	echo +dump=$(IDLE_DIR)/idle.vcd > $(IDLE_DIR)/dump.f
	$(RUN_CHECK) --name idle-bench --log $(IDLE_DIR)/bench.log --pass 'IDLE PASS' \
	  -- $(call sim_gates_command,idle_tb,$(FINAL_NETLIST) tests/sim/idle_tb.sv,$(SIM_LIBRARIES),$(IDLE_DIR)/dump.f)
	window="$$(sed -n 's/^IDLE WINDOW \([0-9.]*\) \([0-9.]*\) ns$$/\1 \2/p' $(IDLE_DIR)/bench.log)" \
	  && test -n "$$window" && env IDLE_NETLIST=$(FINAL_NETLIST) IDLE_SPEF=$(FINAL_SPEF) IDLE_VCD=$(IDLE_DIR)/idle.vcd \
	  IDLE_SCOPE=idle_tb/dut IDLE_WINDOW_NS="$$window" IDLE_MACRO_MW="$(stated_macro_mw)" \
	  IDLE_REPORT=$(REPORTS_DIR)/idle_power.txt $(call layout_command,flow/idle_power.tcl)

# spare cell listing of the final layout
spares: final
	@mkdir -p $(REPORTS_DIR)
	$(spares_check)

# decap fill of the final layout
fill: final
	$(fill_check)

# clock-net layer listing of the final layout
clock-layers: final
	python3 scripts/check_clock_layers.py --def $(FINAL_DEF) --lefs $(KIT_ALL_LEFS) --out $(REPORTS_DIR)/clock_layers.txt \
	  --excerpt $(REPORTS_DIR)/clock_layers_excerpt.txt

# sign-off of the final layout, then the own checks, all run whatever the others give
signoff: signoff-one

SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml

signoff-one: final handoff timing-reports clock-layers
	python3 scripts/run_checks.py --logs $(LAYOUT_CHECKS) \
	  --check "signoff=signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)" $(LAYOUT_CHECK_LIST)
	$(MAKE) --no-print-directory power-parts
	@python3 scripts/flow_report.py

# power by part and register group, from sign-off's power of each instance
power-parts: $(CELL_MODELS)
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/power_parts.py --instances $(SIGNOFF_OUT)/power/instances.tsv --netlist $(FINAL_NETLIST) \
	  --cells $(CELL_MODELS) --macro-mw $(stated_macro_mw) | tee $(REPORTS_DIR)/power_parts.txt

# picture of the placed layout
picture: place
	$(STAGE) picture --dir $(FLOW_DIR)/picture --inputs $(PLACED_DEF) flow/picture.tcl \
	  --outputs $(FLOW_DIR)/picture/place.png \
	  -- env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/picture/place.png \
	  PICTURE_RESOLUTION=0.25 openroad -gui -no_init -no_splash flow/picture.tcl

# checks
check-targets: place
	$(call targets_check,$(PLACED_DEF))

check-cases: place
	LAYOUT_COMMAND="$(call layout_command,flow/check_case.tcl)" KIT_LEFS="$(KIT_LEFS)" python3 scripts/check_cases.py

equiv: place
	$(STAGE) equiv --dir $(FLOW_DIR)/equiv --tool $(EQUIV_TOOL) \
	  --inputs $(FLOW_DIR)/place/place.v $(FLOW_DIR)/synth/words.v $(EQUIV_SCRIPT) scripts/drop_port.py scripts/drop_spares.py scripts/netlist_reader.py \
	  --outputs $(FLOW_DIR)/equiv/run/job.yaml \
	  -- $(call equiv_command,$(FLOW_DIR)/equiv/run,$(FLOW_DIR)/place/place.v,$(FLOW_DIR)/synth/words.v)

early: place
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACED_DEF)

ci-flow: place check-targets check-cases equiv early report

report:
	@python3 scripts/flow_report.py

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/pdn $(FLOW_DIR)/place $(FLOW_DIR)/picture \
	  $(FLOW_DIR)/equiv $(FLOW_DIR)/cases $(FLOW_DIR)/cts $(FLOW_DIR)/route $(FLOW_DIR)/eco $(FLOW_DIR)/final \
	  $(FLOW_DIR)/gds $(FLOW_DIR)/final_picture $(FLOW_DIR)/checks $(FLOW_DIR)/handoff $(HANDOFF_DIR) \
	  $(FLOW_DIR)/timing_* $(FLOW_DIR)/gate_timing $(FLOW_DIR)/idle $(FLOW_DIR)/idle_power $(REPORTS_DIR)
