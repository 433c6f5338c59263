# Side-by-side runs of the release 1.1 survivors

SURVIVORS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SURVIVORS_BUILD ?= build/survivors

# The clock gate model comes from the bench's rule, written into this build folder
.PHONY: survivors
survivors:
	@$(MAKE) --no-print-directory -s BENCH_DIR=$(SURVIVORS_BUILD) $(SURVIVORS_BUILD)/icg_cell.v
	@$(SURVIVORS_DIR)/run.sh $(SURVIVORS_BUILD) $(SURVIVORS_BUILD)/icg_cell.v
