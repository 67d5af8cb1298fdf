# Continuous integration: model, bench, coverage and mutants, then the flow through placement

CI_SIGNOFF_DIR := build/signoff/ci

.PHONY: ci model-test bench-check

ci: model-test bench-check check-queue-bound check-queue-proof ci-flow

model-test:
	python3 -m unittest discover -s model -v

bench-check:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)
