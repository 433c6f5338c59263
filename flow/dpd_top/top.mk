# dpd_top flow targets

TOP_BUILD ?= $(DPD_ROOT)/build/dpd_top
TOP_VIEWS = $(TOP_BUILD)/views
TOP_STUB = $(TOP_BUILD)/dpd_tile_stub.v
TILE_VIEW_SOURCE ?= 6_final

# NUM_CORES reaches the flow through the environment, so that a stage's
# hash does not change with the thread count.
TOP_ORFS_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(TOP_BUILD) \
  TOP_RTL=$(TILE_RTL) TILE_STUB=$(TOP_STUB) TOP_VIEWS=$(TOP_VIEWS) \
  TILE_GDS=$(TILE_RESULTS)/6_final.gds
TOP_SYNTH_ORFS = $(MAKE) $(TOP_ORFS_ARGS) DESIGN_CONFIG=$(DPD_ROOT)/flow/dpd_top/synth.mk
TOP_ORFS = $(MAKE) $(TOP_ORFS_ARGS) DESIGN_CONFIG=$(DPD_ROOT)/flow/dpd_top/setup.mk
TOP_RESULTS = $(TOP_BUILD)/results/asap7/dpd_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/dpd_top/base
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_STAGE = $(DPD_ROOT)/flow/stage.sh $(TOP_BUILD)
TOP_FLOW = $(DPD_ROOT)/flow/dpd_top
TOP_SDCS = $(DPD_ROOT)/constraints/dpd_top.func.sdc $(DPD_ROOT)/constraints/dpd_top.shift.sdc
top_libs = $$($(TOP_ORFS) print-$(1) | sed 's/^$(1): //')
SEQ_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# stage inputs
TOP_SOURCES = $(filter-out $(TILE_RTL)/dpd_tile%,$(wildcard $(TILE_RTL)/dpd_*.sv))
TOP_STUB_INPUTS = $(TILE_SOURCES) $(TOP_FLOW)/tile_stub.tcl
TOP_SYNTH_INPUTS = $(TOP_STAMPS)/stub.sha $(TOP_SOURCES) $(DPD_ROOT)/constraints/dpd_top.sdc \
  $(TOP_FLOW)/synth.mk
TOP_VIEW_INPUTS = $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb $(TOP_FLOW)/tile_views.tcl $(DPD_ROOT)/flow/lib/view_limit.tcl \
  $(TOP_FLOW)/tile_views.sdc
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sha $(TOP_STAMPS)/views.sha $(TOP_FLOW)/setup.mk \
  $(DPD_ROOT)/flow/dpd_tile/setup.mk $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/macros.tcl \
  $(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl \
  $(DPD_ROOT)/flow/lib/dont_use.tcl $(DPD_ROOT)/flow/lib/pins.tcl $(DPD_ROOT)/flow/lib/scan_replace.tcl
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.sha $(TOP_FLOW)/cts_setup.tcl $(TOP_FLOW)/clock.tcl \
  $(TOP_FLOW)/clock_procs.tcl $(DPD_ROOT)/constraints/dpd_top.sdc
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts.sha $(TOP_FLOW)/grt_align.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.sha
# The GDS merges the tile's own GDS, so a new tile GDS makes a new top GDS.
TOP_FINAL_INPUTS = $(TOP_STAMPS)/slew.sha $(TOP_FLOW)/layer_rc.tcl $(TILE_RESULTS)/6_final.gds
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sha $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/port_buffers.tcl \
  $(TOP_FLOW)/supply.tcl

top_command = $(subst $(DPD_ROOT),.,$(1))
tile_lib_list = $(shell $(TILE_ORFS) print-$(1) | sed 's/^$(1): //')
TILE_SLOW_LIBS = $(call tile_lib_list,SLOW_LIB_FILES)
TILE_TYPICAL_LIBS = $(call tile_lib_list,TC_NLDM_LIB_FILES)
TILE_FAST_LIBS = $(call tile_lib_list,FAST_LIB_FILES)

# One openroad session for each corner of the tile's views
view_session = TILE_VIEW_DB=$(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb TILE_VIEW_STAGE=$(TILE_VIEW_SOURCE) \
  TILE_VIEW_CORNER=$(1) TILE_VIEW_LIBS='$(2)' TILE_VIEW_SDC=$(TOP_FLOW)/tile_views.sdc TOP_VIEWS=$(TOP_VIEWS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -no_splash -threads \$$NUM_CORES -exit $(TOP_FLOW)/tile_views.tcl > $(TOP_BUILD)/views_$(1).log 2>&1

# Placement timing at the slow corner, in each mode
top_place_report = for sdc in $(TOP_SDCS); do \
    mode=$$(basename $$sdc .sdc); \
    echo "report: slow corner, $$mode"; \
    DPD_DB=$(TOP_RESULTS)/3_place.odb DPD_SDC=$$sdc DPD_LIBS="$(call top_libs,SLOW_LIB_FILES)" \
    DPD_REPORT=$(TOP_BUILD)/place_report/$$mode PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(TOP_FLOW)/place_report.tcl \
      > $(TOP_BUILD)/place_report_$$mode.log 2>&1 || { tail -5 $(TOP_BUILD)/place_report_$$mode.log; exit 1; }; \
    grep "^report:" $(TOP_BUILD)/place_report_$$mode.log; \
  done
top_stage = cd $(DPD_ROOT) && $(TOP_STAGE) $(1) $(2) "$(call top_command,$(3))" --

TOP_PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
  do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: top-stub top-synth top-views top-floorplan top-place top-cts top-grt top-route top-eco top-slew top-final
top-stub:
	@$(call top_stage,stub,$(TOP_STUB),TILE_STUB=$(TOP_STUB) TILE_STUB_LIB=$(SEQ_LIB) \
	  TILE_STUB_SOURCES='$(TILE_SOURCES)' TMPDIR=/tmp yosys -q -c $(TOP_FLOW)/tile_stub.tcl) $(TOP_STUB_INPUTS)

top-synth: top-stub
	@$(call top_stage,synth,$(TOP_RESULTS)/1_2_yosys.v,TMPDIR=/tmp $(TOP_SYNTH_ORFS) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys) $(TOP_SYNTH_INPUTS)
	@grep -B1 -A1 "Chip area" $(TOP_REPORTS)/synth_stat.txt | head -3

top-views: tile-final
	@$(call top_stage,views,$(TOP_VIEWS)/dpd_tile_fast.lib,$(call view_session,slow,$(TILE_SLOW_LIBS)) \
	  && $(call view_session,typical,$(TILE_TYPICAL_LIBS)) && $(call view_session,fast,$(TILE_FAST_LIBS))) \
	  $(TOP_VIEW_INPUTS)
	@grep -h "^views:" $(TOP_BUILD)/views_slow.log $(TOP_BUILD)/views_typical.log $(TOP_BUILD)/views_fast.log

top-floorplan: top-synth top-views
	@$(call top_stage,floorplan,$(TOP_RESULTS)/2_floorplan.odb,TMPDIR=/tmp $(TOP_ORFS) \
	  DONT_USE_CELLS='$(DONT_USE_BASE)' do-1_synth do-floorplan) $(TOP_FLOORPLAN_INPUTS)

top-place: top-floorplan
	@$(call top_stage,place,$(TOP_RESULTS)/3_place.odb,TMPDIR=/tmp $(TOP_ORFS) \
	  DONT_USE_CELLS='$(DONT_USE_BASE)' $(TOP_PLACE_STEPS)) $(TOP_PLACE_INPUTS)
	@$(top_place_report)

top-cts: top-place
	@$(call top_stage,cts,$(TOP_RESULTS)/4_cts.odb,TMPDIR=/tmp $(TOP_ORFS) \
	  DONT_USE_CELLS='$(DONT_USE_BASE)' do-cts) $(TOP_CTS_INPUTS)

top-grt: top-cts
	@$(call top_stage,grt,$(TOP_RESULTS)/5_1_grt.odb,TMPDIR=/tmp $(TOP_ORFS) \
	  DONT_USE_CELLS='$(DONT_USE_BASE)' do-5_1_grt) $(TOP_GRT_INPUTS)
	@grep -A12 "Final congestion report" $(TOP_BUILD)/logs/asap7/dpd_top/base/5_1_grt.log | grep "^Total" \
	  | awk '{print "grt: total overflow " $$NF " (the tile-edge gcells of setup.mk allow 4)"; if ($$NF > 4) exit 1}'

top-route: top-grt
	@$(call top_stage,route,$(TOP_RESULTS)/5_route.odb,TMPDIR=/tmp $(TOP_ORFS) \
	  DONT_USE_CELLS='$(DONT_USE_BASE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) $(TOP_ROUTE_INPUTS)
	@$(call route_violations,$(TOP_BUILD)/logs/asap7/dpd_top/base/5_2_route.log)

# One ECO round on the routed top (flow/lib/eco.tcl), as at the tile. It is
# not in the chain to the GDS: on the route of run p8 it added 733 hold
# buffers and routed the whole top again for 72 minutes, and one M2 spacing
# violation between net kernel_data[100] and u_kernel0's pin edge stood from
# the router's seventh iteration to its last, so it wrote no database. The top's hold
# margin is set in the flow instead (HOLD_SLACK_MARGIN in setup.mk). It
# writes 5_4_eco.odb beside the route.
top_lib_list = $(shell $(TOP_ORFS) print-$(1) | sed 's/^$(1): //')
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.sha $(DPD_ROOT)/flow/lib/eco.tcl $(DPD_ROOT)/flow/lib/eco.sh \
  $(DPD_ROOT)/constraints/dpd_top.sdc
top-eco: top-route
	@$(call top_stage,eco,$(TOP_RESULTS)/5_4_eco.odb,$(call eco_session,$(TOP_RESULTS),$(DPD_ROOT)/constraints/dpd_top.sdc,$(call top_lib_list,SLOW_LIB_FILES),$(call top_lib_list,FAST_LIB_FILES),$(call top_lib_list,FILL_CELLS),$(TOP_BUILD)/eco)) $(TOP_ECO_INPUTS)

# Slew stage on the routed top, as at the tile (flow/lib/eco_slew.tcl). The
# top has no ECO round in its chain, so a session of its own extracts the
# routed wires first (flow/handoff/spef.tcl, which never writes the
# database), and the stage reads that SPEF. Run n5's route left one net over
# the limit: 90 loads behind a BUFx10, 331 ps at SS and 343 ps at FF at its
# far pins (sign-off run s19).
TOP_SLEW_INPUTS = $(TOP_STAMPS)/route.sha $(DPD_ROOT)/flow/lib/eco_slew.tcl $(DPD_ROOT)/flow/handoff/spef.tcl \
  $(DPD_ROOT)/constraints/dpd_top.sdc
top_route_spef = mkdir -p $(TOP_BUILD)/slew && HANDOFF_DB=$(TOP_RESULTS)/5_route.odb \
  HANDOFF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules HANDOFF_STEM=$(TOP_BUILD)/slew/route \
  HANDOFF_CORNERS=slow openroad -no_init -no_splash -exit $(DPD_ROOT)/flow/handoff/spef.tcl \
  > $(TOP_BUILD)/slew/extract.log 2>&1
top-slew: top-route
	@$(call top_stage,slew,$(TOP_RESULTS)/5_5_slew.odb,$(top_route_spef) && $(call slew_session,$(TOP_RESULTS),5_route.odb,$(TOP_BUILD)/slew/route_slow.spef,$(DPD_ROOT)/constraints/dpd_top.sdc,$(call top_lib_list,SLOW_LIB_FILES),$(call top_lib_list,FILL_CELLS),$(TOP_BUILD)/slew/eco_slew)) $(TOP_SLEW_INPUTS)

# final report with extracted parasitics, and the GDS with the tile's; the
# slew stage's database goes in where the platform's density fill would
# only copy the route, as at the tile
top-final: top-slew
	@$(call top_stage,final,$(TOP_RESULTS)/6_final.gds,$(call eco_to_final,$(TOP_RESULTS)) && TMPDIR=/tmp $(TOP_ORFS) \
	  DONT_USE_CELLS='$(DONT_USE_BASE)' do-6_report do-gds) $(TOP_FINAL_INPUTS)

# checks
.PHONY: ci-top-synth top-place-report top-check-floorplan top-image
ci-top-synth: top-synth
	@echo "ci: top netlist $(TOP_RESULTS)/1_2_yosys.v, the tile a black box"
	@grep -q "dpd_tile u_tile7" $(TOP_RESULTS)/1_2_yosys.v || { echo "ci: tile instances missing"; exit 1; }

top-place-report:
	@$(top_place_report)

top-check-floorplan: top-place
	@openroad -python -no_splash -exit $(DPD_ROOT)/scripts/check_floorplan_top.py \
	  --db $(TOP_RESULTS)/3_place.odb --settings $(TOP_FLOW)/setup.mk \
	  --tile-settings $(DPD_ROOT)/flow/dpd_tile/setup.mk

top-image: top-place
	@QT_QPA_PLATFORM=offscreen DPD_DB=$(TOP_RESULTS)/3_place.odb DPD_IMAGE=$(TOP_BUILD)/dpd_top_placed.png \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/image.tcl
