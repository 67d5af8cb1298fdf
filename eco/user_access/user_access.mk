# Runs at commit 92936c5, where it was mk/user_access.mk, with that commit's paths. The Makefile does not include it.
#
# Release 1.6: user accesses refused where they would change state, as a metal-only ECO on release 1.5's
# routed layout
#
# The patches of eco/user_access apply to a copy of the RTL and bench in the build folder, which is synthesized
# on its own for the equivalence checks and sign-off. The ECO maps the change onto spare cells of release 1.5's
# final layout and routes only the nets that it changed. Its final stages, reports, views and checks are those
# of release 1.5, run by make on the ECO's flow folder.

UA_DIR := build/user_access
UA_SOURCES := $(UA_DIR)/src
UA_DESIGN := $(UA_SOURCES)/design.json
UA_FLOW := $(UA_DIR)/flow
UA_PATCHES := eco/user_access/rtl.patch $(wildcard eco/user_access/tb.patch)
BASE_FLOW := build/flow
BASE_DEF = $(BASE_FLOW)/final/$(DESIGN_TOP).def
BENCH_FILES := $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; print(" ".join(bench["files"] + bench["data"]))')
ua_files = $(shell DESIGN_JSON=$(UA_DESIGN) python3 scripts/design_files.py)
# make, on the ECO's sources and flow folder
ua_make = $(MAKE) --no-print-directory FLOW_DIR=$(UA_FLOW) DESIGN_JSON=$(UA_DESIGN) DESIGN_FILES="$(ua_files)" \
  FINAL_FROM=user-access-eco REPORTS_DIR=$(UA_DIR)/reports HANDOFF_DIR=$(UA_DIR)/handoff CHECKS_DIR=$(UA_DIR)/checks \
  SIGNOFF_CONFIG=signoff/$(DESIGN_TOP)_user_access.toml SIGNOFF_OUT=build/signoff/$(DESIGN_TOP)_user_access \
  TARGETS_FLOORPLAN=$(BASE_FLOW)/floorplan/floorplan.def QUEUE_PROOF_RTL=$(UA_SOURCES)/rtl DESIGN_ROOT=$(UA_SOURCES) \
  SPARES_BASE_DEF=$(BASE_DEF)
# make, on release 1.5's sources and flow folder, from within the ECO's
base_make = $(MAKE) --no-print-directory FLOW_DIR=$(BASE_FLOW) DESIGN_JSON=design.json \
  DESIGN_FILES="$(shell DESIGN_JSON=design.json python3 scripts/design_files.py)" FINAL_FROM=eco

.PHONY: user-access-sources user-access-synth user-access-base user-access-eco user-access-final user-access-picture user-access-views \
	user-access-checks user-access-signoff user-access-before user-access-rerouted

user-access-sources:
	$(STAGE) user-access-sources --dir $(UA_DIR)/sources --inputs design.json $(DESIGN_FILES) $(BENCH_FILES) $(UA_PATCHES) \
	  scripts/eco_sources.py --outputs $(UA_DESIGN) -- python3 scripts/eco_sources.py --out $(UA_SOURCES) $(UA_PATCHES)

user-access-synth: user-access-sources
	$(ua_make) synth

# release 1.5's final layout, which its own flow rebuilds first
user-access-base:
	$(base_make) final

# The mapping reads release 1.5's final DEF and writes the patched DEF with the changed nets unrouted. The
# router then lays only those nets, in a session where every other net is held as special wiring, and their
# wiring is spliced into the patched DEF. The ECO's netlist must prove equal to the patched RTL before the
# final stages take it, with the clock gates that the tree builder cloned paired with their originals.
UA_ECO := $(UA_FLOW)/eco
UA_ECO_INPUTS = $(SDC_FILES) $(FLOW_LIBRARY) flow/user_access.tcl

user-access-eco: user-access-synth user-access-base
	$(STAGE) user-access-map --dir $(UA_ECO)/map --tool $(LAYOUT_TOOL) \
	  --inputs $(BASE_DEF) $(UA_ECO_INPUTS) \
	  --outputs $(UA_ECO)/map/patched.def $(UA_ECO)/map/changed_nets.txt $(UA_ECO)/map/mapping.txt \
	  -- env ECO_STEP=map ECO_START_DEF=$(BASE_DEF) ECO_DIR=$(UA_ECO)/map FLOW_DIR=$(UA_FLOW) \
	  $(call layout_command,flow/user_access.tcl)
	$(STAGE) user-access-route --dir $(UA_ECO)/route --tool $(LAYOUT_TOOL) \
	  --inputs $(UA_ECO)/map/patched.def $(UA_ECO)/map/changed_nets.txt $(UA_ECO_INPUTS) \
	  --outputs $(UA_ECO)/route/routed.def \
	  -- env ECO_STEP=route ECO_START_DEF=$(UA_ECO)/map/patched.def ECO_CHANGED=$(UA_ECO)/map/changed_nets.txt \
	  ECO_DIR=$(UA_ECO)/route FLOW_DIR=$(UA_FLOW) $(call layout_command,flow/user_access.tcl)
	$(STAGE) user-access-splice --dir $(UA_ECO)/splice \
	  --inputs $(UA_ECO)/map/patched.def $(UA_ECO)/route/routed.def $(UA_ECO)/map/changed_nets.txt scripts/splice_nets.py \
	  --outputs $(UA_ECO)/splice/eco.def \
	  -- python3 scripts/splice_nets.py --patched $(UA_ECO)/map/patched.def --routed $(UA_ECO)/route/routed.def \
	  --nets $(UA_ECO)/map/changed_nets.txt --out $(UA_ECO)/splice/eco.def
	$(STAGE) user-access-eco --dir $(UA_ECO) --tool $(LAYOUT_TOOL) \
	  --inputs $(UA_ECO)/splice/eco.def $(UA_ECO)/map/changed_nets.txt $(UA_ECO_INPUTS) \
	  --outputs $(UA_ECO)/eco.odb $(UA_ECO)/eco.v \
	  -- env ECO_STEP=save ECO_START_DEF=$(UA_ECO)/splice/eco.def ECO_CHANGED=$(UA_ECO)/map/changed_nets.txt \
	  ECO_DIR=$(UA_ECO) FLOW_DIR=$(UA_FLOW) $(call layout_command,flow/user_access.tcl)
	$(STAGE) user-access-equiv --dir $(UA_FLOW)/eco_equiv --tool $(EQUIV_TOOL) \
	  --inputs $(UA_ECO)/eco.v $(UA_FLOW)/synth/words.v $(EQUIV_SCRIPT) scripts/drop_port.py scripts/drop_spares.py scripts/netlist_reader.py \
	  --outputs $(UA_FLOW)/eco_equiv/run/job.yaml \
	  -- env EQUIV_CLONED_GATES=allow $(call equiv_command,$(UA_FLOW)/eco_equiv/run,$(UA_ECO)/eco.v,$(UA_FLOW)/synth/words.v)

user-access-final: user-access-eco
	$(ua_make) final

# the changed nets over the final layout
user-access-picture: user-access-final
	$(STAGE) user-access-picture --dir $(UA_FLOW)/eco_picture \
	  --inputs $(UA_FLOW)/final/$(DESIGN_TOP).def $(UA_ECO)/map/changed_nets.txt flow/picture_nets.tcl \
	  --outputs $(UA_FLOW)/eco_picture/changed_nets.png \
	  -- env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(UA_FLOW)/final/$(DESIGN_TOP).def \
	  PICTURE_NETS=$(UA_ECO)/map/changed_nets.txt PICTURE_PNG=$(UA_FLOW)/eco_picture/changed_nets.png \
	  PICTURE_RESOLUTION=0.25 openroad -gui -no_init -no_splash flow/picture_nets.tcl

user-access-views: user-access-eco
	$(ua_make) handoff timing-reports clock-layers

user-access-checks: user-access-eco
	$(ua_make) check-layout

user-access-signoff: user-access-eco user-access-picture
	status=0; $(ua_make) signoff-one || status=1; \
	$(MAKE) --no-print-directory user-access-rerouted || status=1; exit $$status

# The ECO's bench on release 1.5's RTL, which must fail: it shows that the bench sees the change.
UA_BEFORE := $(UA_DIR)/before
UA_BEFORE_OUT = build/signoff/$(DESIGN_TOP)_user_access_before

user-access-before:
	$(STAGE) user-access-before-sources --dir $(UA_DIR)/before_sources --inputs design.json $(DESIGN_FILES) $(BENCH_FILES) \
	  $(wildcard eco/user_access/tb.patch) scripts/eco_sources.py --outputs $(UA_BEFORE)/design.json \
	  -- python3 scripts/eco_sources.py --out $(UA_BEFORE) eco/user_access/tb.patch
	-signoff run signoff/$(DESIGN_TOP)_user_access.toml -D sources=before --only bench -j $(THREADS) --out $(UA_BEFORE_OUT)
	@python3 -c 'import json, sys; bench = json.load(open("$(UA_BEFORE_OUT)/report.json"))["checks"]["bench"]; \
	  misses = [item for item in bench["items"] if item["status"] != "pass"]; \
	  [print("release 1.5 RTL, ECO bench: %s %s: %s" % (item["name"], item["status"], item["text"])) for item in misses]; \
	  sys.exit(0 if bench["status"] == "fail" and misses else "user-access-before: the ECO bench passed release 1.5 RTL")'

# The nets whose DEF entries changed from release 1.5's final layout must be the ECO's list, and sign-off's
# count of rerouted nets its length. The check must also fail on the list less its first net and on the list
# with a net that did not change.
UA_REROUTED = python3 scripts/check_rerouted.py --start $(BASE_DEF) --final $(UA_FLOW)/final/$(DESIGN_TOP).def
UA_CHANGED = $(UA_ECO)/map/changed_nets.txt

user-access-rerouted:
	$(UA_REROUTED) --nets $(UA_CHANGED) --report build/signoff/$(DESIGN_TOP)_user_access/report.json
	@mkdir -p $(UA_DIR)/rerouted_cases
	@tail -n +2 $(UA_CHANGED) > $(UA_DIR)/rerouted_cases/short.txt
	@{ cat $(UA_CHANGED); echo no_such_net; } > $(UA_DIR)/rerouted_cases/long.txt
	@for list in short long; do \
	  if $(UA_REROUTED) --nets $(UA_DIR)/rerouted_cases/$$list.txt > $(UA_DIR)/rerouted_cases/$$list.log 2>&1; then \
	    echo "user-access-rerouted: the check passed the $$list list"; exit 1; \
	  fi; \
	  grep -m 1 '^rerouted nets:' $(UA_DIR)/rerouted_cases/$$list.log | sed "s/^/  $$list list fails as it should: /"; \
	done

# continuous integration's checks of the ECO
.PHONY: user-access-bench-check user-access-bench-runs

# The user access ECO's lock and design checks. Sign-off's run of its bench takes twelve minutes, so it runs in
# make signoff alone, and here the simulator runs the patched bench's twelve runs on the patched RTL.
user-access-bench-check: user-access-sources
	signoff run signoff/$(DESIGN_TOP)_user_access.toml --only lock,design -j $(THREADS) --out $(CI_SIGNOFF_DIR)_user_access

user-access-bench-runs: user-access-sources
	$(ua_make) check-bench-periods BENCH_PERIODS=1.0
