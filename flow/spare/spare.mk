# Release 1.2: spare cells in release 1.0's routed tile and release 1.1's routed top

SPARE_FLOW = $(DPD_ROOT)/flow/spare
# The router repeats exactly only at a fixed thread count, so the stage keeps its own.
SPARE_THREADS = 8
SPARE_STAGE_FILES = $(sort $(wildcard $(SPARE_FLOW)/*.tcl $(SPARE_FLOW)/*.py $(SPARE_FLOW)/*.sh)) \
  $(DPD_ROOT)/flow/eco/common.tcl $(DPD_ROOT)/flow/handoff/parasitics.tcl

# Run the stage, and put its database where the flow's fill step would write.
# Arguments: level, start database, functional SDC, stage folder, settings,
# results folder.
spare_session = SPARE_LEVEL=$(1) SPARE_START_DB=$(2) SPARE_MODE_SDC=$(3) SPARE_OUT=$(4) \
  SPARE_THREADS=$(SPARE_THREADS) $(5) $(SPARE_FLOW)/run.sh && mkdir -p $(6) \
  && cp $(4)/spare.odb $(6)/6_1_fill.odb && cp $(4)/spare.sdc $(6)/6_1_fill.sdc && cp $(4)/spare.sdc $(6)/6_final.sdc

# tile
SPARE_TILE_BUILD = $(DPD_ROOT)/build/dpd_tile_spare
SPARE_TILE_RESULTS = $(SPARE_TILE_BUILD)/results/asap7/dpd_tile/base
SPARE_TILE_STAGE = $(DPD_ROOT)/flow/stage.sh $(SPARE_TILE_BUILD)
SPARE_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DPD_ROOT)/flow/dpd_tile/setup.mk WORK_HOME=$(SPARE_TILE_BUILD) TILE_RTL=$(TILE_RTL)
SPARE_TILE_START = build/dpd_tile/results/asap7/dpd_tile/base/6_final.odb

.PHONY: spare-tile-stage spare-tile
spare-tile-stage: tile-final
	@cd $(DPD_ROOT) && $(SPARE_TILE_STAGE) spare $(SPARE_TILE_RESULTS)/6_1_fill.odb \
	  "$(call top_command,$(call spare_session,tile,$(TILE_RESULTS)/6_final.odb,$(DPD_ROOT)/constraints/dpd_tile.func.sdc,$(SPARE_TILE_BUILD)/spare,,$(SPARE_TILE_RESULTS)))" -- \
	  $(TILE_STAMPS)/final.sha $(SPARE_STAGE_FILES) $(DPD_ROOT)/constraints/dpd_tile.func.sdc $(DPD_ROOT)/constraints/dpd_tile.sdc

spare-tile: spare-tile-stage
	@cd $(DPD_ROOT) && $(SPARE_TILE_STAGE) final $(SPARE_TILE_RESULTS)/6_final.gds \
	  "$(call top_command,$(SPARE_TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-6_report do-gds)" -- \
	  $(SPARE_TILE_BUILD)/stamps/spare.sha
	@$(SPARE_FLOW)/frozen_table.py --start $(SPARE_TILE_START) --records $(SPARE_TILE_BUILD)/spare/records \
	  > $(SPARE_TILE_BUILD)/frozen.toml

# Views of the tile with its spares, one openroad session a corner
SPARE_TOP_BUILD = $(DPD_ROOT)/build/dpd_top_spare
SPARE_TOP_VIEWS = $(SPARE_TOP_BUILD)/views
SPARE_TOP_RESULTS = $(SPARE_TOP_BUILD)/results/asap7/dpd_top/base
SPARE_TOP_STAGE = $(DPD_ROOT)/flow/stage.sh $(SPARE_TOP_BUILD)
SPARE_TOP_START = build/dpd_top_burst/results/asap7/dpd_top/base/6_final.odb
spare_view_session = TILE_VIEW_DB=$(SPARE_TILE_RESULTS)/6_final.odb TILE_VIEW_STAGE=6_final \
  TILE_VIEW_CORNER=$(1) TILE_VIEW_LIBS='$(2)' TILE_VIEW_SDC=$(TOP_FLOW)/tile_views.sdc TOP_VIEWS=$(SPARE_TOP_VIEWS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -no_splash -threads \$$NUM_CORES -exit $(TOP_FLOW)/tile_views.tcl > $(SPARE_TOP_BUILD)/views_$(1).log 2>&1

.PHONY: spare-top-views spare-top-stage spare-top
spare-top-views: spare-tile
	@mkdir -p $(SPARE_TOP_BUILD)
	@cd $(DPD_ROOT) && $(SPARE_TOP_STAGE) views $(SPARE_TOP_VIEWS)/dpd_tile_fast.lib \
	  "$(call top_command,$(call spare_view_session,slow,$(TILE_SLOW_LIBS)) && $(call spare_view_session,typical,$(TILE_TYPICAL_LIBS)) \
	  && $(call spare_view_session,fast,$(TILE_FAST_LIBS)))" -- \
	  $(SPARE_TILE_BUILD)/stamps/final.sha $(TOP_FLOW)/tile_views.tcl $(DPD_ROOT)/flow/lib/view_limit.tcl $(TOP_FLOW)/tile_views.sdc
	@grep -h "^views:" $(SPARE_TOP_BUILD)/views_slow.log $(SPARE_TOP_BUILD)/views_typical.log $(SPARE_TOP_BUILD)/views_fast.log
	@if cmp -s $(TOP_VIEWS)/dpd_tile.lef $(SPARE_TOP_VIEWS)/dpd_tile.lef; then \
	  echo "views: the tile's abstract is unchanged by its spares"; \
	else echo "views: FAIL the tile's abstract differs from the one in the top's database"; exit 1; fi

spare-top-stage: eco-final spare-top-views
	@cd $(DPD_ROOT) && $(SPARE_TOP_STAGE) spare $(SPARE_TOP_RESULTS)/6_1_fill.odb \
	  "$(call top_command,$(call spare_session,top,$(BURST_RESULTS)/6_final.odb,$(BURST_SOURCE)/constraints/dpd_top.func.sdc,$(SPARE_TOP_BUILD)/spare,SPARE_START_SDC=$(BURST_RESULTS)/6_1_fill.sdc SPARE_START_VIEWS=$(TOP_VIEWS) SPARE_VIEWS=$(SPARE_TOP_VIEWS) SPARE_WATCH='trig_in scan_en',$(SPARE_TOP_RESULTS)))" -- \
	  $(BURST_TOP_BUILD)/stamps/final.sha $(SPARE_TOP_BUILD)/stamps/views.sha $(SPARE_STAGE_FILES) \
	  $(BURST_SOURCE)/constraints/dpd_top.func.sdc $(BURST_SOURCE)/constraints/dpd_top.sdc

spare-top: spare-top-stage
	@cd $(DPD_ROOT) && $(SPARE_TOP_STAGE) final $(SPARE_TOP_RESULTS)/6_final.gds \
	  "$(call top_command,TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(SPARE_TOP_BUILD) \
	  TOP_RTL=$(BURST_SOURCE)/rtl TILE_STUB=$(TOP_STUB) TOP_VIEWS=$(SPARE_TOP_VIEWS) TILE_GDS=$(SPARE_TILE_RESULTS)/6_final.gds \
	  DESIGN_CONFIG=$(DPD_ROOT)/flow/dpd_top/setup.mk DONT_USE_CELLS='$(DONT_USE_BASE)' do-6_report do-gds)" -- \
	  $(SPARE_TOP_BUILD)/stamps/spare.sha $(SPARE_TILE_BUILD)/stamps/final.sha $(TOP_FLOW)/layer_rc.tcl
	@$(SPARE_FLOW)/frozen_table.py --start $(SPARE_TOP_START) --records $(SPARE_TOP_BUILD)/spare/records \
	  > $(SPARE_TOP_BUILD)/frozen.toml

# Own checks of release 1.2: the scripts of the patched copy, where the scan
# check leaves the spare flops out of its count, on the databases with spares
# and the netlists and extraction of their sign-off runs. Utilization stays
# judged on release 1.0's placed tile, with the spares and ties added.
SPARE_OWN = OWN_SCRIPTS=$(BURST_SOURCE)/scripts/own OWN_CASES=$(BURST_SOURCE)/tests/cases \
  OWN_BUILD=$(DPD_ROOT)/build/own_spare OWN_TILE_DB=$(SPARE_TILE_RESULTS)/6_final.odb \
  OWN_TOP_DB=$(SPARE_TOP_RESULTS)/6_final.odb \
  OWN_TILE_NETLIST=$(SIGNOFF_BUILD)/dpd_tile_spare/layout/final.v OWN_TOP_NETLIST=$(SIGNOFF_BUILD)/dpd_top_spare/layout/final.v \
  OWN_TILE_SPEF_DIR=$(SIGNOFF_BUILD)/dpd_tile_spare/parasitics OWN_TOP_SPEF_DIR=$(SIGNOFF_BUILD)/dpd_top_spare/parasitics

# Records of the spares for the integration notes: their list by name, cell
# and place, and a picture of each level with them marked
.PHONY: spare-records
spare-records:
	@for level in tile top; do \
	  case $$level in tile) build=$(SPARE_TILE_BUILD); results=$(SPARE_TILE_RESULTS); resolution=0.25;; \
	    top) build=$(SPARE_TOP_BUILD); results=$(SPARE_TOP_RESULTS); resolution=0.5;; esac; \
	  { echo "# Generated by flow/spare/place.tcl (make spare-$$level), copied by make spare-records"; \
	    cat $$build/spare/records/spares.tsv; } > $(DPD_ROOT)/runs/spares_$$level.tsv || exit 1; \
	  openroad -python -no_splash -exit $(DPD_ROOT)/scripts/spare_map.py $$results/6_final.odb \
	    $(DPD_ROOT)/runs/spares_$$level.png --resolution $$resolution > $$build/spare_map.log 2>&1 \
	    || { tail -3 $$build/spare_map.log; exit 1; }; \
	  grep "^spare map:" $$build/spare_map.log; \
	  case $$level in tile) start=$(SPARE_TILE_START);; top) start=$(SPARE_TOP_START);; esac; \
	  { echo "# Generated by scripts/spare_geometry.py (make spare-records) on the stage in $${build#$(DPD_ROOT)/}"; \
	    openroad -python -no_splash -exit $(DPD_ROOT)/scripts/spare_geometry.py $(DPD_ROOT)/$$start \
	      $$build/spare/spare.odb $$build/spare/records 2>&1 | grep "^spare_geometry:"; } \
	    > $(DPD_ROOT)/runs/spare_geometry_$$level.txt || exit 1; \
	  ! grep -q "spare_geometry: FAIL" $(DPD_ROOT)/runs/spare_geometry_$$level.txt || exit 1; \
	  cat $(DPD_ROOT)/runs/spare_geometry_$$level.txt; \
	done
