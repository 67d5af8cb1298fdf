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
FLOW_LIBRARY := flow/lib.tcl flow/kit.tcl flow/settings.tcl
SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_TOP).v
PLACED_DEF := $(FLOW_DIR)/place/place.def
export SYNTH_NETLIST

.PHONY: all synth floorplan pdn place picture check-targets check-cases eqcheck early ci-flow report \
	cts route eco clean

all: place picture check-targets eqcheck report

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
	  --inputs $(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_LIBRARY) flow/scan.tcl flow/floorplan.tcl \
	  --outputs $(FLOW_DIR)/floorplan/floorplan.odb -- $(call layout_command,flow/floorplan.tcl)

pdn: floorplan
	$(STAGE) pdn --dir $(FLOW_DIR)/pdn --tool $(LAYOUT_TOOL) \
	  --inputs $(FLOW_DIR)/floorplan/floorplan.odb $(FLOW_LIBRARY) flow/pdn.tcl \
	  --outputs $(FLOW_DIR)/pdn/pdn.odb -- $(call layout_command,flow/pdn.tcl)

place: pdn
	$(STAGE) place --dir $(FLOW_DIR)/place --tool $(LAYOUT_TOOL) \
	  --inputs $(FLOW_DIR)/pdn/pdn.odb $(SDC_FILES) $(FLOW_LIBRARY) flow/scan.tcl flow/place.tcl \
	  --outputs $(FLOW_DIR)/place/place.odb $(PLACED_DEF) $(FLOW_DIR)/place/place.v \
	  -- $(call layout_command,flow/place.tcl)

# Clock tree, routing and ECO stages come next, each reading the database of the stage before it.
cts route eco:
	@echo "$@: not yet part of the flow"
	@exit 1

# picture of the placed layout
picture: place
	$(STAGE) picture --dir $(FLOW_DIR)/picture --inputs $(PLACED_DEF) flow/picture.tcl \
	  --outputs $(FLOW_DIR)/picture/place.png \
	  -- env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/picture/place.png \
	  PICTURE_RESOLUTION=0.25 openroad -gui -no_init -no_splash flow/picture.tcl

# checks
check-targets: place
	python3 scripts/check_targets.py --floorplan $(FLOW_DIR)/floorplan/floorplan.def --placed $(PLACED_DEF) \
	  --settings flow/settings.tcl --lefs $(KIT_LEFS)

check-cases: place
	LAYOUT_COMMAND="$(call layout_command,flow/check_case.tcl)" KIT_LEFS="$(KIT_LEFS)" python3 scripts/check_cases.py

eqcheck: place
	$(STAGE) eqcheck --dir $(FLOW_DIR)/eqcheck --tool $(EQCHECK) \
	  --inputs $(FLOW_DIR)/place/place.v $(FLOW_DIR)/synth/words.v tools/eqcheck.sh scripts/drop_port.py \
	  --outputs $(FLOW_DIR)/eqcheck/run/job.yaml \
	  -- tools/eqcheck.sh $(FLOW_DIR)/eqcheck/run $(FLOW_DIR)/place/place.v $(FLOW_DIR)/synth/words.v

early: place
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACED_DEF)

ci-flow: place check-targets check-cases eqcheck early report

report:
	@python3 scripts/flow_report.py

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/pdn $(FLOW_DIR)/place $(FLOW_DIR)/picture \
	  $(FLOW_DIR)/eqcheck $(FLOW_DIR)/cases
