# Continuous integration: model, bench, coverage and mutants, then the flow through placement

CI_SIGNOFF_DIR := build/signoff/ci

.PHONY: ci model-test bench-check user-access-bench-check

ci: model-test bench-check check-queue-bound check-gated-clocks check-queue-proof user-access-bench-check user-access-term-cases ci-flow

# The queue proof takes every step on banks 0 and 1 only, about two and a half minutes at THREADS=4 with 16
# credits, where all eight banks take over seven. make signoff proves all eight.
CI_QUEUE_PROOF_BANKS ?= 0,1
ci: QUEUE_PROOF_BANKS = $(CI_QUEUE_PROOF_BANKS)

model-test:
	python3 -m unittest discover -s model -v

bench-check:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)

# the user access ECO's patched RTL and bench
user-access-bench-check: user-access-sources
	signoff run signoff/$(DESIGN_TOP)_user_access.toml --only lock,design,bench --out $(CI_SIGNOFF_DIR)_user_access
