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
	user-access-checks user-access-signoff user-access-before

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

# The ECO's term, each part of it broken in one case, under the bench run that must catch it: tables for the
# decode, and reset_fabric for an address phase held over a fabric reset, whose register must take the gated
# legal too. Sign-off's draw of mutants holds none in the term, so these stand in for its mutants there.
USER_TERM_CASES := user_term_no_privilege:tables:'expected OKAY, seen ERROR' \
  user_term_writes_allowed:tables:'expected ERROR, seen OKAY' \
  user_term_low_words_allowed:tables:'expected ERROR, seen OKAY' \
  user_term_high_words_refused:tables:'expected OKAY, seen ERROR' \
  user_term_membership_refused:tables:'expected OKAY, seen ERROR' \
  user_term_held_phase_ungated:reset_fabric:'held over a fabric reset ended with OKAY'

.PHONY: user-access-term-cases check-user-term-cases user-access-rerouted

user-access-term-cases: user-access-sources
	$(ua_make) check-user-term-cases

check-user-term-cases: $(CELL_MODELS)
	@failed=""; \
	for entry in $(USER_TERM_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; expected=$${rest#*:}; \
	  $(call patched_rtl,$$name) || { failed="$$failed $$name"; continue; }; \
	  $(RUN_CHECK) --name "bench $$run $$name" --log $(CASES_DIR)/$$name/bench.log --pass 'BENCH PASS' \
	    --expect-fail "$$expected" -- $(call bench_on,,$(call case_files,$$name),tests/cases/sim/bench_$$run.f) \
	    || failed="$$failed $$name"; \
	done; \
	test -z "$$failed" || { echo "$@: FAIL in$$failed"; exit 1; }; \
	echo "$@: TERM CASES PASS, the bench caught each broken part of the term"

# Each directed user case of the ECO's bench, run alone under tests/cases/sim/user_case_NAME.f, must fail on its
# bad input with its own first error and pass on the patched RTL. A refused access has release 1.5's RTL as its bad
# input. Release 1.5 answers a user read as it answers a privileged one, so a case of allowed reads takes instead
# the broken term that refuses some of them: the membership words in table_reads, the high words in high_reads
# and held_reads, and STATUS and the snapshot registers in register_reads.
USER_CASES := group_write:release_1.5:'user write of 00380 size 2: expected ERROR, seen OKAY' \
  membership_write:release_1.5:'user write of 30084 size 2: expected ERROR, seen OKAY' \
  chunk_write:release_1.5:'user write of 11390 size 2: expected ERROR, seen OKAY' \
  status_write:release_1.5:'user write of 40000 size 2: expected ERROR, seen OKAY' \
  counter_low_read:release_1.5:'user read of 215f0 size 2: expected ERROR, seen OKAY' \
  clear_low_read:release_1.5:'user read of 255f0 size 2: expected ERROR, seen OKAY' \
  back_to_back:release_1.5:'user write of 00380 size 2: expected ERROR, seen OKAY' \
  high_reads:user_term_high_words_refused:'user read of 215f4 size 2: expected OKAY, seen ERROR' \
  table_reads:user_term_membership_refused:'user read of 30038 size 2: expected OKAY, seen ERROR' \
  register_reads:user_term_register_reads_refused:'user read of 40000 size 2: expected OKAY, seen ERROR' \
  core_reset_writes:release_1.5:'user write of 3000c size 2: expected ERROR, seen OKAY' \
  held_low_reads:release_1.5:'user read of 23ba8 size 2: expected ERROR, seen OKAY' \
  held_status_write:release_1.5:'user write of 40000 size 2: expected ERROR, seen OKAY' \
  held_reads:user_term_high_words_refused:'user read of 27bac size 2: expected OKAY, seen ERROR' \
  held_over_reset:release_1.5:'user write of 000f8 size 2: expected ERROR, seen OKAY'
USER_CASE_TARGETS := $(addprefix user-case-,$(shell for entry in $(USER_CASES); do echo $${entry%%:*}; done))
USER_CASES_UNCAUGHT := $(patsubst %:none:'',%,$(filter %:none:'',$(USER_CASES)))
release_rtl = $(shell DESIGN_JSON=design.json python3 scripts/design_files.py)

.PHONY: user-access-case-inputs check-user-case-inputs $(USER_CASE_TARGETS)

# A single-thread run of the simulator keeps a second thread busy for its output, so the cases run THREADS / 2
# at a time.
user-access-case-inputs: user-access-sources
	$(ua_make) -k -j $(shell expr $(THREADS) / 2 \| 1) SIM_THREADS=1 check-user-case-inputs

check-user-case-inputs: $(USER_CASE_TARGETS)
	@echo "$@: USER CASES PASS, each case failed alone on its bad input and passed on the patched RTL"
	@echo "$@: cases with no bad input: $(or $(USER_CASES_UNCAUGHT),none)"

$(USER_CASE_TARGETS): user-case-%: $(CELL_MODELS)
	@for entry in $(USER_CASES); do test "$${entry%%:*}" = $* && break; done; \
	rest=$${entry#*:}; bad=$${rest%%:*}; expected=$${rest#*:}; dir=$(CASES_DIR)/user_case_$*; start=$$(date +%s); \
	rm -rf $$dir && mkdir -p $$dir; \
	case $$bad in \
	  none) echo "user case $*: no bad input, neither release 1.5 nor any broken term refuses its reads";; \
	  release_1.5) files="$(release_rtl)";; \
	  *) cp --parents $(DESIGN_FILES) $$dir && patch -s -d $$dir/$(DESIGN_ROOT) -p1 < tests/cases/sim/$$bad.patch || exit 1; \
	    files="$(addprefix $$dir/,$(DESIGN_FILES))";; \
	esac; \
	if test $$bad != none; then \
	  $(RUN_CHECK) --name "user case $* on $$bad" --log $$dir/bad.log --pass 'BENCH PASS' --expect-fail "$$expected" \
	    -- $(call bench_on,,$$files,tests/cases/sim/user_case_$*.f) || exit 1; \
	  first=$$(grep -m 1 '^ERROR [a-z_]* cycle' $$dir/bad.log); \
	  case "$$first" in *"$$expected"*) ;; *) echo "user case $*: FAIL, the first error on $$bad is another: $$first"; exit 1;; esac; \
	fi; \
	$(RUN_CHECK) --name "user case $* on the patched RTL" --log $$dir/patched.log --pass 'BENCH PASS' \
	  -- $(call bench_on,,$(DESIGN_FILES),tests/cases/sim/user_case_$*.f) || exit 1; \
	echo "user case $*: done in $$(( $$(date +%s) - start )) s"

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
