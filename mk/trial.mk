# Timing trial of a faster core clock
#
# The release flow runs through placement and the clock tree twice, at the released period as the control and
# at the grade's, each in a flow folder of its own with the period in the constraints. Nothing of the release
# changes. The table gives each path group's figures after both stages at the slow corner.

TRIAL_DIR := build/trial
TRIAL_CONTROL_PS ?= 1000
TRIAL_GRADE_PS ?= 909
TRIAL_WORST_PATHS ?= 20
TRIAL_GROUP_PATHS ?= 50
trial_flow = $(TRIAL_DIR)/p$(1)

.PHONY: trial trial-run-%

trial: trial-run-$(TRIAL_CONTROL_PS) trial-run-$(TRIAL_GRADE_PS)
	python3 scripts/trial_table.py --control $(call trial_flow,$(TRIAL_CONTROL_PS)) --grade $(call trial_flow,$(TRIAL_GRADE_PS)) \
	  --out $(TRIAL_DIR)/trial.txt
	@cat $(TRIAL_DIR)/trial.txt

# flow and report at period $*, in ps
trial-run-%:
	$(MAKE) --no-print-directory FLOW_DIR=$(call trial_flow,$*) CLK_PERIOD_PS=$* cts
	for stage in place cts; do \
	  $(MAKE) --no-print-directory FLOW_DIR=$(call trial_flow,$*) CLK_PERIOD_PS=$* TRIAL_STAGE=$$stage trial-report || exit 1; \
	done

trial-report:
	$(STAGE) trial-$(TRIAL_STAGE) --dir $(FLOW_DIR)/trial_$(TRIAL_STAGE) --tool $(LAYOUT_TOOL) \
	  --inputs $(FLOW_DIR)/$(TRIAL_STAGE)/$(TRIAL_STAGE).odb $(SDC_FILES) $(FLOW_LIBRARY) flow/trial_report.tcl \
	  --outputs $(FLOW_DIR)/trial_$(TRIAL_STAGE)/endpoints.tsv $(FLOW_DIR)/trial_$(TRIAL_STAGE)/points.tsv \
	  $(FLOW_DIR)/trial_$(TRIAL_STAGE)/instances.tsv \
	  -- env TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_OUT=$(FLOW_DIR)/trial_$(TRIAL_STAGE) TRIAL_WORST_PATHS=$(TRIAL_WORST_PATHS) \
	  TRIAL_GROUP_PATHS=$(TRIAL_GROUP_PATHS) $(call layout_command,flow/trial_report.tcl)
