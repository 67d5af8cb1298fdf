# Release 1.3: lane credits for the whole queue depth, as a functional ECO on release 1.2's routed layout
#
# The patches of eco/lane_credits apply to a copy of the RTL and bench in the build folder. The copy is
# synthesized on its own, and the ECO script edits release 1.2's routed database into the ECO's flow folder,
# whose final stages, reports, views and checks are those of release 1.2, run by make with that folder.

LANE_DIR := build/lane_credits
LANE_SOURCES := $(LANE_DIR)/src
LANE_DESIGN := $(LANE_SOURCES)/design.json
LANE_FLOW := $(LANE_DIR)/flow
LANE_PATCHES := eco/lane_credits/rtl.patch $(wildcard eco/lane_credits/tb.patch)
BASE_FLOW := build/flow
BENCH_FILES := $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; print(" ".join(bench["files"] + bench["data"]))')
lane_files = $(shell DESIGN_JSON=$(LANE_DESIGN) python3 scripts/design_files.py)
# make, on the ECO's sources and flow folder
lane_make = $(MAKE) --no-print-directory FLOW_DIR=$(LANE_FLOW) DESIGN_JSON=$(LANE_DESIGN) DESIGN_FILES="$(lane_files)" \
  FINAL_FROM=lane-eco REPORTS_DIR=$(LANE_DIR)/reports HANDOFF_DIR=$(LANE_DIR)/handoff CHECKS_DIR=$(LANE_DIR)/checks \
  SIGNOFF_CONFIG=signoff/$(DESIGN_TOP)_lane_credits.toml SIGNOFF_OUT=build/signoff/$(DESIGN_TOP)_lane_credits \
  TARGETS_FLOORPLAN=$(BASE_FLOW)/floorplan/floorplan.def QUEUE_PROOF_RTL=$(LANE_SOURCES)/rtl DESIGN_ROOT=$(LANE_SOURCES) \
  QUEUE_READ_PEAK=12 SLOT_SEVEN_REACH=1 SLOT_SEVEN_FAIL='MERGE COUNT FAIL' QUEUE_PROOF_DEMAND=12 QUEUE_PROOF_LANE=11 GATES_NEVER_OPEN=
# make, on release 1.2's sources and flow folder, from within the ECO's
base_make = $(MAKE) --no-print-directory FLOW_DIR=$(BASE_FLOW) DESIGN_JSON=design.json \
  DESIGN_FILES="$(shell DESIGN_JSON=design.json python3 scripts/design_files.py)" FINAL_FROM=eco

.PHONY: lane-sources lane-synth lane-eco lane-final lane-views lane-checks lane-signoff lane-before

lane-sources:
	$(STAGE) lane-sources --dir $(LANE_DIR)/sources --inputs design.json $(DESIGN_FILES) $(BENCH_FILES) $(LANE_PATCHES) \
	  scripts/eco_sources.py --outputs $(LANE_DESIGN) -- python3 scripts/eco_sources.py --out $(LANE_SOURCES) $(LANE_PATCHES)

lane-synth: lane-sources
	$(lane_make) synth

# The ECO script reads release 1.2's routed database, which its own flow rebuilds first. Its result must
# prove equal to the patched RTL before the final stages take it, so that a credit test that the script
# missed stops the ECO here.
lane-eco: lane-synth
	$(base_make) eco
	$(STAGE) lane-eco --dir $(LANE_FLOW)/eco --tool $(LAYOUT_TOOL) \
	  --inputs $(BASE_FLOW)/eco/eco.odb $(LANE_FLOW)/synth/$(DESIGN_TOP).v $(SDC_FILES) $(FLOW_LIBRARY) flow/lane_credits.tcl \
	  --outputs $(LANE_FLOW)/eco/eco.odb $(LANE_FLOW)/eco/eco.v \
	  -- env ECO_START=$(BASE_FLOW)/eco/eco.odb FLOW_DIR=$(LANE_FLOW) $(call layout_command,flow/lane_credits.tcl)
	$(STAGE) lane-eco-equiv --dir $(LANE_FLOW)/eco_equiv --tool $(EQUIV_TOOL) \
	  --inputs $(LANE_FLOW)/eco/eco.v $(LANE_FLOW)/synth/words.v $(EQUIV_SCRIPT) scripts/drop_port.py \
	  --outputs $(LANE_FLOW)/eco_equiv/run/job.yaml \
	  -- env EQUIV_CLONED_GATES=allow $(call equiv_command,$(LANE_FLOW)/eco_equiv/run,$(LANE_FLOW)/eco/eco.v,$(LANE_FLOW)/synth/words.v)

lane-final: lane-eco
	$(lane_make) final

lane-views: lane-eco
	$(lane_make) handoff timing-reports clock-layers

lane-checks: lane-eco
	$(lane_make) check-layout

lane-signoff: lane-eco
	$(lane_make) signoff-one

# The ECO's bench on release 1.2's RTL, for the bench figures before the ECO
LANE_BEFORE := $(LANE_DIR)/before
LANE_BEFORE_OUT = build/signoff/$(DESIGN_TOP)_lane_credits_before

lane-before:
	$(STAGE) lane-before-sources --dir $(LANE_DIR)/before_sources --inputs design.json $(DESIGN_FILES) $(BENCH_FILES) \
	  eco/lane_credits/tb.patch scripts/eco_sources.py --outputs $(LANE_BEFORE)/design.json \
	  -- python3 scripts/eco_sources.py --out $(LANE_BEFORE) eco/lane_credits/tb.patch
	signoff run signoff/$(DESIGN_TOP)_lane_credits.toml -D sources=before --only bench -j $(THREADS) --out $(LANE_BEFORE_OUT)
	@python3 -c 'import json; figures = json.load(open("$(LANE_BEFORE_OUT)/report.json"))["figures"]; \
	  [print(f"release 1.2 RTL, ECO bench: {name} {figures[name]}") for name in ("bench_updates_per_cycle", "bench_hot_bank_updates_per_cycle")]'
