# snowfinch-dpd

SHELL := /bin/bash
.DEFAULT_GOAL := ci

PYTHON ?= python3
SIGNOFF ?= signoff

include flow/flow.mk
include flow/dpd_top/top.mk
include scripts/own/own.mk
include flow/handoff/handoff.mk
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
CI_OUT ?= build/ci
CI_CORES ?= 3

.PHONY: lock ci-function-top ci-function-tile
lock:
	@$(SIGNOFF) lock

ci-function-top:
	@echo "ci: dpd_top bench, coverage and mutants"
	@$(SIGNOFF) run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/dpd_top_function

ci-function-tile:
	@echo "ci: dpd_tile bench, coverage and mutants"
	@$(SIGNOFF) run signoff/dpd_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/dpd_tile_function

# the tile through global placement, its floorplan and its constraints
.PHONY: ci-tile-flow ci-tile-early ci-top
ci-tile-flow: ci-tile-place
	@echo "ci: dpd_tile floorplan and scan targets"
	@openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --db $(TILE_RESULTS)/3_3_place_gp.odb --settings flow/dpd_tile/setup.mk --chains

# Two sign-off runs of one level must not overlap, so this one waits for the
# tile's function run.
ci-tile-early:
	@echo "ci: dpd_tile early sign-off on the globally placed database"
	@$(SIGNOFF) run signoff/dpd_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(CI_CORES) --out $(CI_OUT)/dpd_tile_early

# the top's netlist, the tile a black box
ci-top: ci-top-synth
	@echo "ci: dpd_top early sign-off on the synthesized netlist"
	@$(SIGNOFF) run signoff/dpd_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CI_CORES) --out $(CI_OUT)/dpd_top_early

# Sign-off of both levels from a clean checkout: the tile to GDS, its full
# sign-off run (the top's levels check reads it), its views, the top to GDS,
# the top's run, the project's own scripts on the final data, and the
# hand-off views. Every step runs, and the target fails at the end if any
# one failed.
SIGNOFF_CORES ?= 8
OWN_FINAL = own-fourstate own-scan own-targets-tile own-targets-top own-skew own-flat-timing own-power own-bad

.PHONY: signoff signoff-tile signoff-top
signoff-tile: tile-final
	@$(SIGNOFF) run signoff/dpd_tile.toml -j $(SIGNOFF_CORES)

signoff-top: top-final
	@$(SIGNOFF) run signoff/dpd_top.toml -j $(SIGNOFF_CORES)

signoff:
	@failed=""; \
	for step in signoff-tile signoff-top $(OWN_FINAL) handoff; do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every step passed or stands open on its pending list"

# what every landing runs, as .ci/run does it side by side
.PHONY: ci
ci: model-test vectors-check lock ci-top ci-function-top ci-function-tile ci-tile-flow check-floorplan-bad ci-tile-early
	@echo "ci: done"
