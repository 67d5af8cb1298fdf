# Bench checks of the user access term

# copy of the design files in folder $(1) with case patch $(2) applied
# The patch must apply exactly. A hunk that lands at an offset or with fuzz may no longer break what its case
# names, so it stops the case instead.
user_patched = rm -rf $(1) && mkdir -p $(1) && cp --parents $(DESIGN_FILES) $(1) \
  && patch --batch --forward --no-backup-if-mismatch -p1 -d $(1) -i $(CURDIR)/tests/cases/sim/$(2).patch > $(1)/patch.log 2>&1 \
  && ! grep -q -E 'offset|fuzz' $(1)/patch.log \
  || { echo "$(2).patch does not apply exactly to the design files:"; cat $(1)/patch.log; false; }

# The term, each part of it broken in one case, under the bench run that must catch it: tables for the decode,
# and reset_fabric for an address phase held over a fabric reset, whose register must take the gated legal too.
# Sign-off's draw of mutants holds none in the term, so these stand in for its mutants there.
USER_TERM_CASES := user_term_no_privilege:tables:'expected OKAY, seen ERROR' \
  user_term_writes_allowed:tables:'expected ERROR, seen OKAY' \
  user_term_low_words_allowed:tables:'expected ERROR, seen OKAY' \
  user_term_high_words_refused:tables:'expected OKAY, seen ERROR' \
  user_term_membership_refused:tables:'expected OKAY, seen ERROR' \
  user_term_held_phase_ungated:reset_fabric:'held over a fabric reset ended with OKAY'

.PHONY: check-user-term-cases check-user-case-inputs

check-user-term-cases: $(CELL_MODELS)
	@failed=""; \
	for entry in $(USER_TERM_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; expected=$${rest#*:}; \
	  $(call user_patched,$(CASES_DIR)/$$name,$$name) || { failed="$$failed $$name"; continue; }; \
	  $(RUN_CHECK) --name "bench $$run $$name" --log $(CASES_DIR)/$$name/bench.log --pass 'BENCH PASS' \
	    --expect-fail "$$expected" -- $(call bench_on,,$(call case_files,$$name),tests/cases/sim/bench_$$run.f) \
	    || failed="$$failed $$name"; \
	done; \
	test -z "$$failed" || { echo "$@: FAIL in$$failed"; exit 1; }; \
	echo "$@: TERM CASES PASS, the bench caught each broken part of the term"

# Each directed user case, run alone under tests/cases/sim/user_case_NAME.f, must fail on its bad input with its
# own first error and pass on the design. A refused access has the design without the term as its bad input
# (user_term_removed). That copy answers a user read as it answers a privileged one, so a case of allowed reads
# takes instead the broken term that refuses some of them: the membership words in table_reads, the high words
# in high_reads and held_reads, and STATUS and the snapshot registers in register_reads. A case with no bad
# input would name none and be listed as such.
USER_CASES := group_write:user_term_removed:'user write of 00380 size 2: expected ERROR, seen OKAY' \
  membership_write:user_term_removed:'user write of 30084 size 2: expected ERROR, seen OKAY' \
  chunk_write:user_term_removed:'user write of 11390 size 2: expected ERROR, seen OKAY' \
  status_write:user_term_removed:'user write of 40000 size 2: expected ERROR, seen OKAY' \
  counter_low_read:user_term_removed:'user read of 215f0 size 2: expected ERROR, seen OKAY' \
  clear_low_read:user_term_removed:'user read of 255f0 size 2: expected ERROR, seen OKAY' \
  back_to_back:user_term_removed:'user write of 00380 size 2: expected ERROR, seen OKAY' \
  high_reads:user_term_high_words_refused:'user read of 215f4 size 2: expected OKAY, seen ERROR' \
  table_reads:user_term_membership_refused:'user read of 30038 size 2: expected OKAY, seen ERROR' \
  register_reads:user_term_register_reads_refused:'user read of 40000 size 2: expected OKAY, seen ERROR' \
  core_reset_writes:user_term_removed:'user write of 3000c size 2: expected ERROR, seen OKAY' \
  held_low_reads:user_term_removed:'user read of 23ba8 size 2: expected ERROR, seen OKAY' \
  held_status_write:user_term_removed:'user write of 40000 size 2: expected ERROR, seen OKAY' \
  held_reads:user_term_high_words_refused:'user read of 27bac size 2: expected OKAY, seen ERROR' \
  held_over_reset:user_term_removed:'user write of 000f8 size 2: expected ERROR, seen OKAY'
USER_CASE_NAMES := $(shell for entry in $(USER_CASES); do echo $${entry%%:*}; done)
USER_CASE_TARGETS := $(addprefix user-case-,$(USER_CASE_NAMES))
USER_CASES_UNCAUGHT := $(patsubst %:none:'',%,$(filter %:none:'',$(USER_CASES)))

.PHONY: $(USER_CASE_TARGETS)

# A single-thread run of the simulator keeps a second thread busy for its output, so the cases run THREADS / 2
# at a time. Each case leaves a mark when it passes, and a case without one fails the check, whether it failed
# or make never reached it.
USER_CASE_JOBS = $(shell expr $(THREADS) / 2 \| 1)

check-user-case-inputs: $(CELL_MODELS)
	@rm -f $(foreach name,$(USER_CASE_NAMES),$(CASES_DIR)/user_case_$(name)/passed)
	-@$(MAKE) --no-print-directory -k -j $(USER_CASE_JOBS) SIM_THREADS=1 $(USER_CASE_TARGETS)
	@failed=$$(for name in $(USER_CASE_NAMES); do test -f $(CASES_DIR)/user_case_$$name/passed || echo $$name; done); \
	test -z "$$failed" || { echo "$@: FAIL in" $$failed; exit 1; }
	@echo "$@: USER CASES PASS, each case failed alone on its bad input and passed on the design"
	@echo "$@: cases with no bad input: $(or $(USER_CASES_UNCAUGHT),none)"

$(USER_CASE_TARGETS): user-case-%: $(CELL_MODELS)
	@for entry in $(USER_CASES); do test "$${entry%%:*}" = $* && break; done; \
	rest=$${entry#*:}; bad=$${rest%%:*}; expected=$${rest#*:}; dir=$(CASES_DIR)/user_case_$*; start=$$(date +%s); \
	rm -rf $$dir && mkdir -p $$dir; \
	if test $$bad = none; then \
	  echo "user case $*: no bad input, no broken term refuses its reads"; \
	else \
	  $(call user_patched,$$dir/bad,$$bad) || exit 1; \
	  $(RUN_CHECK) --name "user case $* on $$bad" --log $$dir/bad.log --pass 'BENCH PASS' --expect-fail "$$expected" \
	    -- $(call bench_on,,$(addprefix $$dir/bad/,$(DESIGN_FILES)),tests/cases/sim/user_case_$*.f) || exit 1; \
	  first=$$(grep -m 1 '^ERROR [a-z_]* cycle' $$dir/bad.log); \
	  case "$$first" in *"$$expected"*) ;; *) echo "user case $*: FAIL, the first error on $$bad is another: $$first"; exit 1;; esac; \
	fi; \
	$(RUN_CHECK) --name "user case $* on the design" --log $$dir/design.log --pass 'BENCH PASS' \
	  -- $(call bench_on,,$(DESIGN_FILES),tests/cases/sim/user_case_$*.f) || exit 1; \
	touch $$dir/passed; \
	echo "user case $*: done in $$(( $$(date +%s) - start )) s"
