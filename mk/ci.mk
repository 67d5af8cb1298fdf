# Continuous integration: model, bench, coverage and mutants, the bench at the faster grade's period, the user
# access term's cases, the ECO's bench checks, then the flow through placement
#
# .ci/run makes ci with two jobs, so sign-off's bench, coverage and mutants run beside the rest.

CI_SIGNOFF_DIR := build/signoff/ci

.PHONY: ci model-test bench-check ci-user-access user-access-bench-check user-access-bench-runs

ci: bench-check model-test check-queue-bound check-gated-clocks check-queue-proof bench-short-period \
  check-user-term-cases check-user-case-inputs ci-user-access ci-flow
bench-short-period: $(CELL_MODELS)

# The queue proof takes every step on banks 0 and 1 only, about two and a half minutes at THREADS=4 with 16
# credits, where all eight banks take over seven. make signoff proves all eight.
CI_QUEUE_PROOF_BANKS ?= 0,1
ci: QUEUE_PROOF_BANKS = $(CI_QUEUE_PROOF_BANKS)

model-test:
	python3 -m unittest discover -s model -v

# Sign-off's bench, coverage and mutants take ten of the machine's cores, beside the four of the other job.
CI_SIGNOFF_JOBS ?= 10

bench-check:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_SIGNOFF_DIR)

# The user access ECO's lock and design checks. Sign-off's run of its bench takes twelve minutes, so it runs in
# make signoff alone, and here the simulator runs the patched bench's twelve runs on the patched RTL.
user-access-bench-check: user-access-sources
	signoff run signoff/$(DESIGN_TOP)_user_access.toml --only lock,design -j $(THREADS) --out $(CI_SIGNOFF_DIR)_user_access

user-access-bench-runs: user-access-sources
	$(ua_make) check-bench-periods BENCH_PERIODS=1.0

# one after another, since they share the ECO's check folder
ci-user-access: user-access-sources
	$(MAKE) --no-print-directory user-access-bench-check
	$(MAKE) --no-print-directory user-access-bench-runs
