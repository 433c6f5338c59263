# Release 1.1: burst length, a functional ECO on the routed top of release 1.0

BURST_BUILD = $(DPD_ROOT)/build/eco
BURST_SOURCE = $(BURST_BUILD)/src
BURST_PATCHES = $(sort $(wildcard $(DPD_ROOT)/eco/*.patch))
BURST_TREES = constraints designs model rtl scripts tb tests
BURST_BASE ?= $(DPD_ROOT)

# Copy the sources and patch the copy. Unchanged files keep their dates, so
# that the stages below see only what the patches changed.
.PHONY: eco-source
eco-source:
	@rm -rf $(BURST_BUILD)/src.new && mkdir -p $(BURST_BUILD)/src.new
	@cd $(BURST_BASE) && cp -r $(BURST_TREES) $(BURST_BUILD)/src.new/
	@for patch in $(BURST_PATCHES); do \
	  echo "eco: applying $$(basename $$patch)"; \
	  patch -s -p1 -d $(BURST_BUILD)/src.new < $$patch || { echo "eco: FAIL $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@mkdir -p $(BURST_SOURCE) && rsync -a --checksum --delete $(BURST_BUILD)/src.new/ $(BURST_SOURCE)/ && rm -rf $(BURST_BUILD)/src.new

# Synthesis of the patched RTL with release 1.0's settings. Its netlist is
# the ECO configuration's files.synth.
BURST_SYNTH_BUILD = $(BURST_BUILD)/synth
BURST_SYNTH = $(BURST_SYNTH_BUILD)/results/asap7/dpd_top/base/1_2_yosys.v

.PHONY: eco-synth
eco-synth: eco-source
	@$(MAKE) --no-print-directory top-synth TILE_RTL=$(BURST_SOURCE)/rtl TOP_BUILD=$(BURST_SYNTH_BUILD)

# The ECO on release 1.0's routed top. It writes its database into a build
# folder of its own, where the flow's final report and GDS step reads it.
BURST_TOP_BUILD = $(DPD_ROOT)/build/dpd_top_burst
BURST_RESULTS = $(BURST_TOP_BUILD)/results/asap7/dpd_top/base
BURST_STAMPS = $(BURST_TOP_BUILD)/stamps
BURST_FLOW = $(DPD_ROOT)/flow/eco
BURST_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(BURST_TOP_BUILD) \
  TOP_RTL=$(BURST_SOURCE)/rtl TILE_STUB=$(TOP_STUB) TOP_VIEWS=$(TOP_VIEWS) TILE_GDS=$(TILE_RESULTS)/6_final.gds \
  DESIGN_CONFIG=$(DPD_ROOT)/flow/dpd_top/setup.mk

# own checks and hand-off views of the ECO'd top
BURST_OWN = OWN_SCRIPTS=$(BURST_SOURCE)/scripts/own OWN_CASES=$(BURST_SOURCE)/tests/cases \
  OWN_BUILD=$(DPD_ROOT)/build/own_burst OWN_TOP_DB=$(BURST_RESULTS)/6_final.odb \
  OWN_TOP_NETLIST=$(SIGNOFF_BUILD)/dpd_top_burst/layout/final.v \
  OWN_TOP_SPEF_DIR=$(SIGNOFF_BUILD)/dpd_top_burst/parasitics

# model and function groups of release 1.1, on the patched copy
.PHONY: eco-model-test ci-function-burst
eco-model-test: eco-source
	@echo "model: release 1.1, pytest tests/model and the vectors, on the patched copy"
	@cd $(BURST_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model && $(PYTHON) -m model --check

ci-function-burst: eco-model-test
	@echo "ci: dpd_top release 1.1 bench, coverage and mutants"
	@$(SIGNOFF) run signoff/dpd_top_burst.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(CI_OUT)/dpd_top_burst_function

# The ECO stage (flow/eco/run.sh) on the routed top of release 1.0. Its
# router repeats exactly only at a fixed thread count, so the stage keeps
# its own. It writes its database where the flow's fill step would, and the
# flow's final report and GDS step take it from there.
BURST_THREADS = 8
BURST_STAGE = $(DPD_ROOT)/flow/stage.sh $(BURST_TOP_BUILD)
BURST_STAGE_INPUTS = $(TOP_STAMPS)/final.sha $(BURST_SYNTH_BUILD)/stamps/synth.sha $(BURST_SOURCE)/constraints/dpd_top.sdc \
  $(filter-out $(BURST_FLOW)/frozen_table.sh,$(sort $(wildcard $(BURST_FLOW)/*))) $(DPD_ROOT)/flow/handoff/spef.tcl $(DPD_ROOT)/flow/handoff/parasitics.tcl \
  $(DPD_ROOT)/scripts/own/scan.sh
burst_session = ECO_NEW_NETLIST=$(BURST_SYNTH) ECO_OUT=$(BURST_TOP_BUILD)/eco ECO_THREADS=$(BURST_THREADS) \
  ECO_SDC=$(BURST_SOURCE)/constraints/dpd_top.sdc ECO_WATCH='trig_in scan_en' $(BURST_FLOW)/run.sh \
  && mkdir -p $(BURST_RESULTS) && cp $(BURST_TOP_BUILD)/eco/eco.odb $(BURST_RESULTS)/6_1_fill.odb \
  && cp $(BURST_TOP_BUILD)/eco/eco.sdc $(BURST_RESULTS)/6_1_fill.sdc

.PHONY: eco-stage eco-final
eco-stage: top-final eco-synth
	@cd $(DPD_ROOT) && $(BURST_STAGE) eco $(BURST_RESULTS)/6_1_fill.odb "$(call top_command,$(burst_session))" -- \
	  $(BURST_STAGE_INPUTS)

eco-final: eco-stage
	@cd $(DPD_ROOT) && $(BURST_STAGE) final $(BURST_RESULTS)/6_final.gds \
	  "$(call top_command,TMPDIR=/tmp $(BURST_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-6_report do-gds)" -- \
	  $(BURST_TOP_BUILD)/stamps/eco.sha $(TOP_FINAL_INPUTS)
	@$(BURST_FLOW)/frozen_table.sh $(BURST_TOP_BUILD)/eco/eco_frozen_except.toml > $(BURST_TOP_BUILD)/frozen.toml
