# snowfinch-dpd

SHELL := /bin/bash
.DEFAULT_GOAL := ci

PYTHON ?= python3
SIGNOFF ?= signoff

include flow/flow.mk
include flow/dpd_top/top.mk
include scripts/own/own.mk
include flow/handoff/handoff.mk
include eco/eco.mk
include flow/spare/spare.mk
-include tb/bench.mk
include tests/survivors/survivors.mk

# reference model
.PHONY: model-test vectors-check
model-test:
	@echo "model: pytest tests/model"
	@$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

vectors-check:
	@echo "model: vectors in tests/cases against the generator"
	@$(PYTHON) -m model --check

# the spare stage's sorting of the router's violations, on a report of trial
# x3 and on bad ones
.PHONY: spare-markers-test
spare-markers-test:
	@openroad -no_init -no_splash -exit tests/spare/markers_test.tcl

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

# Sign-off from a clean checkout: release 1.0's tile and top to GDS, the ECO
# of release 1.1 on the routed top, the spare stages of release 1.2 on both
# levels, the sign-off runs of both 1.2 levels (the top's levels check reads
# the tile's), the project's own scripts on the 1.2 databases, and the
# hand-off views. Steps that don't depend on each other run side by side, up
# to SIGNOFF_JOBS at once. Every step whose inputs exist runs, and the
# target fails at the end if any step failed or could not run. Releases 1.0
# and 1.1 keep their own targets, signoff-tile, signoff-top and
# signoff-burst.
SIGNOFF_CORES ?= 8
SIGNOFF_JOBS ?= 3
SIGNOFF_TILE_CORES ?= 6
# The top's run is the longest step (drc in windows) and has the machine
# nearly to itself: the tile's sign-off and the flows are done.
SIGNOFF_TOP_CORES ?= 12
SIGNOFF_STATUS = $(DPD_ROOT)/build/signoff_steps
OWN_FINAL = own-fourstate own-scan own-targets-tile own-targets-top own-skew own-flat-timing own-power own-bad \
  own-bad-spare
SIGNOFF_STEPS = step-signoff-tile-spare step-signoff-top-spare $(addprefix step-,$(OWN_FINAL)) step-handoff

.PHONY: signoff signoff-tile signoff-top signoff-burst $(SIGNOFF_STEPS)
signoff-tile: tile-final
	@$(SIGNOFF) run signoff/dpd_tile.toml -j $(SIGNOFF_CORES)

signoff-top: top-final
	@$(SIGNOFF) run signoff/dpd_top.toml -j $(SIGNOFF_CORES)

signoff-burst: eco-final signoff-tile
	@$(SIGNOFF) run signoff/dpd_top_burst.toml -j $(SIGNOFF_CORES)

# Run one step and keep its outcome, so that a failed step does not keep
# the steps after it from running.
signoff_step = mkdir -p $(SIGNOFF_STATUS) && echo "signoff: $(1) started $$(date -u +%H:%M:%S)" && \
  if $(2); then echo passed > $(SIGNOFF_STATUS)/$(1); else echo failed > $(SIGNOFF_STATUS)/$(1); fi && \
  echo "signoff: $(1) $$(cat $(SIGNOFF_STATUS)/$(1)) $$(date -u +%H:%M:%S)"

step-signoff-tile-spare: spare-tile
	@$(call signoff_step,signoff-tile-spare,$(SIGNOFF) run signoff/dpd_tile_spare.toml -j $(SIGNOFF_TILE_CORES))

step-signoff-top-spare: spare-top step-signoff-tile-spare
	@$(call signoff_step,signoff-top-spare,$(SIGNOFF) run signoff/dpd_top_spare.toml -j $(SIGNOFF_TOP_CORES))

step-own-scan step-own-targets-top step-own-targets-tile step-own-bad step-own-bad-spare: spare-top
step-own-fourstate step-own-skew step-own-flat-timing step-own-power: step-signoff-tile-spare step-signoff-top-spare
# a static pattern rule, since make searches no implicit rule for a phony target
$(addprefix step-,$(OWN_FINAL)): step-own-%:
	@$(call signoff_step,own-$*,$(MAKE) --no-print-directory own-$* $(SPARE_OWN))

step-handoff: spare-top
	@$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_STEPS); \
	failed=""; \
	for step in $(patsubst step-%,%,$(SIGNOFF_STEPS)); do \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null)" = passed ] || failed="$$failed $$step"; \
	done; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) min"; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED or not run:$$failed"; exit 1; fi; \
	echo "signoff: every step passed or stands open on its pending list"

# what every landing runs, as .ci/run does it side by side
.PHONY: ci
ci: model-test vectors-check spare-markers-test lock ci-top ci-function-top ci-function-tile ci-function-burst ci-tile-flow check-floorplan-bad ci-tile-early
	@echo "ci: done"
