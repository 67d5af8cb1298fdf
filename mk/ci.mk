# Continuous integration: model, bench, coverage and mutants, the bench at the faster grade's period and with a
# late acknowledge, the reset checks' and the user access term's cases, then the flow through placement
#
# .ci/run makes ci with two jobs, so sign-off's bench, coverage and mutants run beside the rest.

CI_SIGNOFF_DIR := build/signoff/ci

.PHONY: ci model-test bench-check

ci: bench-check model-test check-queue-bound check-gated-clocks check-queue-proof bench-short-period \
  check-late-sync check-reset-cases check-user-term-cases check-user-case-inputs ci-flow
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
