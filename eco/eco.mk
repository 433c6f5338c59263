# Release 1.1: burst length, a functional ECO on the routed top of release 1.0

ECO_BUILD = $(DPD_ROOT)/build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(DPD_ROOT)/eco/*.patch))
ECO_TREES = constraints designs model rtl scripts tb tests
ECO_BASE ?= $(DPD_ROOT)

# Copy the sources and patch the copy. Unchanged files keep their dates, so
# that the stages below see only what the patches changed.
.PHONY: eco-source
eco-source:
	@rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new
	@cd $(ECO_BASE) && cp -r $(ECO_TREES) $(ECO_BUILD)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$(basename $$patch)"; \
	  patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || { echo "eco: FAIL $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SOURCE) && rsync -a --checksum --delete $(ECO_BUILD)/src.new/ $(ECO_SOURCE)/ && rm -rf $(ECO_BUILD)/src.new

# Synthesis of the patched RTL with release 1.0's settings. Its netlist is
# the ECO configuration's files.synth.
ECO_SYNTH_BUILD = $(ECO_BUILD)/synth
ECO_SYNTH = $(ECO_SYNTH_BUILD)/results/asap7/dpd_top/base/1_2_yosys.v

.PHONY: eco-synth
eco-synth: eco-source
	@$(MAKE) --no-print-directory top-synth TILE_RTL=$(ECO_SOURCE)/rtl TOP_BUILD=$(ECO_SYNTH_BUILD)

# The ECO on release 1.0's routed top. It writes its database into a build
# folder of its own, where the flow's final report and GDS step reads it.
ECO_TOP_BUILD = $(DPD_ROOT)/build/dpd_top_burst
ECO_RESULTS = $(ECO_TOP_BUILD)/results/asap7/dpd_top/base
ECO_STAMPS = $(ECO_TOP_BUILD)/stamps
ECO_FLOW = $(DPD_ROOT)/flow/eco
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ECO_TOP_BUILD) \
  TOP_RTL=$(ECO_SOURCE)/rtl TILE_STUB=$(TOP_STUB) TOP_VIEWS=$(TOP_VIEWS) TILE_GDS=$(TILE_RESULTS)/6_final.gds \
  DESIGN_CONFIG=$(DPD_ROOT)/flow/dpd_top/setup.mk

# own checks and hand-off views of the ECO'd top
ECO_OWN = OWN_SCRIPTS=$(ECO_SOURCE)/scripts/own OWN_CASES=$(ECO_SOURCE)/tests/cases \
  OWN_BUILD=$(DPD_ROOT)/build/own_burst OWN_TOP_DB=$(ECO_RESULTS)/6_final.odb \
  OWN_TOP_NETLIST=$(SIGNOFF_BUILD)/dpd_top_burst/layout/final.v \
  OWN_TOP_SPEF_DIR=$(SIGNOFF_BUILD)/dpd_top_burst/parasitics

# model and function groups of release 1.1, on the patched copy
.PHONY: eco-model-test ci-function-burst
eco-model-test: eco-source
	@echo "model: release 1.1, pytest tests/model and the vectors, on the patched copy"
	@cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model && $(PYTHON) -m model --check

ci-function-burst: eco-model-test
	@echo "ci: dpd_top release 1.1 bench, coverage and mutants"
	@$(SIGNOFF) run signoff/dpd_top_burst.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(CI_OUT)/dpd_top_burst_function

# The ECO stage (flow/eco/run.sh) on the routed top of release 1.0. Its
# router repeats exactly only at a fixed thread count, so the stage keeps
# its own. It writes its database where the flow's fill step would, and the
# flow's final report and GDS step take it from there.
ECO_THREADS = 8
ECO_STAGE = $(DPD_ROOT)/flow/stage.sh $(ECO_TOP_BUILD)
ECO_STAGE_INPUTS = $(TOP_STAMPS)/final.sha $(ECO_SYNTH_BUILD)/stamps/synth.sha $(ECO_SOURCE)/constraints/dpd_top.sdc \
  $(sort $(wildcard $(ECO_FLOW)/*)) $(DPD_ROOT)/flow/handoff/spef.tcl $(DPD_ROOT)/flow/handoff/parasitics.tcl \
  $(DPD_ROOT)/scripts/own/scan.sh
eco_session = ECO_NEW_NETLIST=$(ECO_SYNTH) ECO_OUT=$(ECO_TOP_BUILD)/eco ECO_THREADS=$(ECO_THREADS) \
  ECO_SDC=$(ECO_SOURCE)/constraints/dpd_top.sdc ECO_WATCH='trig_in scan_en' $(ECO_FLOW)/run.sh \
  && mkdir -p $(ECO_RESULTS) && cp $(ECO_TOP_BUILD)/eco/eco.odb $(ECO_RESULTS)/6_1_fill.odb \
  && cp $(ECO_TOP_BUILD)/eco/eco.sdc $(ECO_RESULTS)/6_1_fill.sdc \
  && $(ECO_FLOW)/frozen_table.sh $(ECO_TOP_BUILD)/eco/eco_frozen_except.toml > $(ECO_TOP_BUILD)/frozen.toml

.PHONY: eco-stage eco-final
eco-stage: top-final eco-synth
	@cd $(DPD_ROOT) && $(ECO_STAGE) eco $(ECO_RESULTS)/6_1_fill.odb "$(call top_command,$(eco_session))" -- \
	  $(ECO_STAGE_INPUTS)

eco-final: eco-stage
	@cd $(DPD_ROOT) && $(ECO_STAGE) final $(ECO_RESULTS)/6_final.gds \
	  "$(call top_command,TMPDIR=/tmp $(ECO_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-6_report do-gds)" -- \
	  $(ECO_TOP_BUILD)/stamps/eco.sha $(TOP_FINAL_INPUTS)
