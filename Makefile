# snowfinch-dpd

SHELL := /bin/bash
.DEFAULT_GOAL := ci

PYTHON ?= python3
SIGNOFF ?= signoff

include flow/flow.mk
include flow/dpd_top/top.mk
-include tb/bench.mk

# reference model
.PHONY: model-test vectors-check
model-test:
	@echo "model: pytest tests/model"
	@$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

vectors-check:
	@echo "model: vectors in tests/cases against the generator"
	@$(PYTHON) -m model --check

# sign-off groups that need only the sources
.PHONY: lock bench-signoff
lock:
	@$(SIGNOFF) lock

bench-signoff:
	@$(SIGNOFF) run signoff/dpd_top.toml --only lock,design,bench
	@$(SIGNOFF) run signoff/dpd_tile.toml --only lock,design,bench

# what every landing runs
.PHONY: ci
ci: model-test vectors-check lock bench-signoff ci-tile-place check-floorplan-bad
	@echo "ci: done"
