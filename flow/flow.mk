# Physical flow targets

DPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TILE_RTL ?= $(DPD_ROOT)/rtl
TILE_BUILD ?= $(DPD_ROOT)/build/dpd_tile

# cell restrictions
# The platform's own list is replaced on the command line. DFFHQx4 has no scan
# twin, so flops map to DFFHQN. Scan flops stay out of synthesis, which would
# use them as enable flops, and come back for sizing after the swap.
DONT_USE_BASE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE = $(DONT_USE_BASE) SDF*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DPD_ROOT)/flow/dpd_tile/setup.mk \
  WORK_HOME=$(TILE_BUILD) TILE_RTL=$(TILE_RTL)
TILE_RESULTS = $(TILE_BUILD)/results/asap7/dpd_tile/base
TILE_STAMPS = $(TILE_BUILD)/stamps
TILE_STAGE = $(DPD_ROOT)/flow/stage.sh $(TILE_BUILD)

# stage inputs
TILE_SOURCES = $(TILE_RTL)/dpd_pkg.sv $(TILE_RTL)/dpd_clock_gate.sv \
  $(sort $(wildcard $(TILE_RTL)/dpd_tile*.sv))
TILE_SYNTH_INPUTS = $(TILE_SOURCES) $(DPD_ROOT)/flow/dpd_tile/synth.mk
TILE_FLOORPLAN_INPUTS = $(TILE_STAMPS)/synth.sha $(DPD_ROOT)/constraints/dpd_tile.sdc \
  $(DPD_ROOT)/flow/dpd_tile/setup.mk \
  $(DPD_ROOT)/flow/dpd_tile/floorplan.tcl $(DPD_ROOT)/flow/dpd_tile/pdn.tcl \
  $(DPD_ROOT)/flow/lib/dont_use.tcl $(DPD_ROOT)/flow/lib/pins.tcl \
  $(DPD_ROOT)/flow/lib/scan_replace.tcl $(DPD_ROOT)/flow/lib/tapcell.tcl
TILE_GPLACE_INPUTS = $(TILE_STAMPS)/floorplan.sha $(DPD_ROOT)/flow/dpd_tile/place.tcl \
  $(DPD_ROOT)/flow/dpd_tile/place_done.tcl $(DPD_ROOT)/flow/lib/scan_stitch.tcl
TILE_PLACE_INPUTS = $(TILE_STAMPS)/gplace.sha $(DPD_ROOT)/flow/lib/place_repair.tcl \
  $(DPD_ROOT)/flow/lib/broadcast_tree.tcl
TILE_CTS_INPUTS = $(TILE_STAMPS)/place.sha $(DPD_ROOT)/flow/dpd_tile/cts_setup.tcl \
  $(DPD_ROOT)/flow/dpd_tile/clock.tcl \
  $(DPD_ROOT)/constraints/dpd_tile.sdc
TILE_GRT_INPUTS = $(TILE_STAMPS)/cts.sha
TILE_ROUTE_INPUTS = $(TILE_STAMPS)/grt.sha
TILE_ECO_INPUTS = $(TILE_STAMPS)/route.sha $(DPD_ROOT)/flow/lib/eco.tcl $(DPD_ROOT)/flow/lib/eco.sh \
  $(DPD_ROOT)/constraints/dpd_tile.sdc
TILE_SLEW_INPUTS = $(TILE_STAMPS)/eco.sha $(DPD_ROOT)/flow/lib/eco_slew.tcl \
  $(DPD_ROOT)/constraints/dpd_tile.sdc
TILE_FINAL_INPUTS = $(TILE_STAMPS)/slew.sha

# Stage commands are hashed with the project root taken out, so that a new
# checkout elsewhere keeps the build. The thread count goes in through the
# environment, so that it does not count as a change.
export NUM_CORES
tile_stage = cd $(DPD_ROOT) && $(TILE_STAGE) $(1) $(TILE_RESULTS)/$(2) "$(subst $(DPD_ROOT),.,$(3))" --

.PHONY: tile-synth tile-floorplan tile-gplace tile-place tile-cts tile-grt tile-route tile-eco tile-slew tile-final
# Yosys reads the clock period from the settings alone, so the SDC joins at
# the floorplan, where the netlist and the SDC are loaded together.
tile-synth:
	@$(call tile_stage,synth,1_2_yosys.v,$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys) $(TILE_SYNTH_INPUTS)
	@grep -E "Chip area for top|sequential" $(TILE_BUILD)/reports/asap7/dpd_tile/base/synth_stat.txt | tail -2

tile-floorplan: tile-synth
	@$(call tile_stage,floorplan,2_floorplan.odb,cp $(DPD_ROOT)/constraints/dpd_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc && $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-1_synth do-floorplan) $(TILE_FLOORPLAN_INPUTS)

tile-gplace: tile-floorplan
	@$(call tile_stage,gplace,3_3_place_gp.odb,$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp) $(TILE_GPLACE_INPUTS)

tile-place: tile-gplace
	@$(call tile_stage,place,3_place.odb,$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc) $(TILE_PLACE_INPUTS)

tile-cts: tile-place
	@$(call tile_stage,cts,4_cts.odb,$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-cts) $(TILE_CTS_INPUTS)

tile-grt: tile-cts
	@$(call tile_stage,grt,5_1_grt.odb,$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-5_1_grt) $(TILE_GRT_INPUTS)

tile-route: tile-grt
	@$(call tile_stage,route,5_route.odb,$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) $(TILE_ROUTE_INPUTS)
	@$(call route_violations,$(TILE_BUILD)/logs/asap7/dpd_tile/base/5_2_route.log)

# The flow's detailed route ends without an error whatever its violations,
# so the stage's log is read: the last count must be 0.
route_violations = count=$$(grep "Number of violations" $(1) | tail -1 | awk '{print $$NF}' | tr -d .); \
  if [ "$$count" != "0" ]; then echo "route: FAIL detailed route ends with '$$count' violations ($(1))"; exit 1; fi; \
  echo "route: detailed route ends with no violation"

# One ECO round on the routed block, from its extracted wires: output port
# buffers, slew, capacitance, setup and hold, then the block routed again
# (flow/lib/eco.tcl). The flow's repairs before routing see only estimated
# wires. It writes 5_4_eco.odb beside the route. The round repairs setup to
# 15 ps: run n1's round repaired to +5.0 ps and routed to -14.97 ps.
eco_session = DPD_DB_IN=$(1)/5_3_fillcell.odb DPD_DB_OUT=$(1)/5_4_eco.odb DPD_SDC=$(2) \
  DPD_SLOW_LIBS='$(3)' DPD_FAST_LIBS='$(4)' DPD_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  DPD_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DPD_FILL_CELLS='$(5)' DPD_DONT_USE='$(DONT_USE_BASE)' \
  DPD_REPORT=$(6) DPD_SETUP_MARGIN=15 DPD_HOLD_MARGIN=10 DPD_SLEW_MARGIN=10 $(DPD_ROOT)/flow/lib/eco.sh $(6).log
TILE_FILL_CELLS = $(call tile_lib_list,FILL_CELLS)

tile-eco: tile-route
	@$(call tile_stage,eco,5_4_eco.odb,$(call eco_session,$(TILE_RESULTS),$(DPD_ROOT)/constraints/dpd_tile.sdc,$(TILE_SLOW_LIBS),$(TILE_FAST_LIBS),$(TILE_FILL_CELLS),$(TILE_BUILD)/eco)) $(TILE_ECO_INPUTS)

# Slew ECO on the round's database (flow/lib/eco_slew.tcl): drivers of nets
# with a pin over 300 ps on the round's closing extraction are upsized in
# place and only their nets are routed again. The library's limit is 320 ps;
# the round's full reroute of tile run n3 left one net at 348.6 ps, which the
# same change cleared on a copy (probe q2, 23 min at 8 threads). It writes
# 5_5_slew.odb, a copy of 5_4_eco.odb when no net is over the target.
# Unlike the other stages, this one's command takes the thread count in its
# own text, so a run at another NUM_CORES than the default 8 redoes it.
# Arguments: results folder, input database, its SPEF, SDC, slow Liberty,
# fill cells, report folder.
slew_session = DPD_DB_IN=$(1)/$(2) DPD_DB_OUT=$(1)/5_5_slew.odb DPD_SPEF_IN=$(3) \
  DPD_SDC=$(4) DPD_SLOW_LIBS='$(5)' DPD_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  DPD_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DPD_FILL_CELLS='$(6)' DPD_DONT_USE='$(DONT_USE_BASE)' \
  DPD_REPORT=$(7) DPD_SLEW_TARGET=300 openroad -no_init -no_splash -threads $$NUM_CORES \
  -exit $(DPD_ROOT)/flow/lib/eco_slew.tcl > $(7).log 2>&1; status=$$?; grep '^eco_slew:' $(7).log; exit $$status

tile-slew: tile-eco
	@$(call tile_stage,slew,5_5_slew.odb,$(call slew_session,$(TILE_RESULTS),5_4_eco.odb,$(TILE_BUILD)/eco/after.spef,$(DPD_ROOT)/constraints/dpd_tile.sdc,$(TILE_SLOW_LIBS),$(TILE_FILL_CELLS),$(TILE_BUILD)/eco_slew)) $(TILE_SLEW_INPUTS)

# The ECO's block goes in where the flow's density fill would write, which on
# this platform only copies 5_route.odb; then the final report, with
# extracted parasitics, and the GDS.
eco_to_final = cp $(1)/5_5_slew.odb $(1)/6_1_fill.odb && cp $(1)/5_route.sdc $(1)/6_1_fill.sdc && \
  cp $(1)/5_route.sdc $(1)/6_final.sdc
tile-final: tile-slew
	@$(call tile_stage,final,6_final.gds,$(call eco_to_final,$(TILE_RESULTS)) && $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-6_report do-gds) $(TILE_FINAL_INPUTS)

# checks
TILE_SDCS = $(DPD_ROOT)/constraints/dpd_tile.sdc $(DPD_ROOT)/constraints/dpd_tile.func.sdc \
  $(DPD_ROOT)/constraints/dpd_tile.shift.sdc
tile_libs = $$($(TILE_ORFS) print-$(1) | sed 's/^$(1): //')

.PHONY: ci-tile-place tile-check-floorplan check-floorplan-bad
ci-tile-place: tile-gplace
	@mkdir -p $(TILE_BUILD)/ci
	@for sdc in $(TILE_SDCS); do \
	  name=$$(basename $$sdc .sdc); \
	  echo "ci: placement gate with $$name.sdc"; \
	  DPD_DB=$(TILE_RESULTS)/3_3_place_gp.odb DPD_SDC=$$sdc \
	  DPD_SLOW_LIBS="$(call tile_libs,SLOW_LIB_FILES)" DPD_FAST_LIBS="$(call tile_libs,FAST_LIB_FILES)" \
	  DPD_REPORT=$(TILE_BUILD)/ci/$$name DPD_SKIP_SETUP=$$(case $$name in *.shift) echo 1;; *) echo 0;; esac) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(DPD_ROOT)/flow/lib/ci_check.tcl \
	    > $(TILE_BUILD)/ci/$$name.log 2>&1; \
	  status=$$?; grep "^check:" $(TILE_BUILD)/ci/$$name.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	done
	@echo "ci: floorplan and scan targets on 3_3_place_gp.odb"
	@openroad -python -no_splash -exit $(DPD_ROOT)/scripts/check_floorplan.py \
	  --db $(TILE_RESULTS)/3_3_place_gp.odb --settings $(DPD_ROOT)/flow/dpd_tile/setup.mk --chains

tile-check-floorplan: tile-place
	@openroad -python -no_splash -exit $(DPD_ROOT)/scripts/check_floorplan.py \
	  --db $(TILE_RESULTS)/3_place.odb --settings $(DPD_ROOT)/flow/dpd_tile/setup.mk --chains

check-floorplan-bad:
	@echo "check_floorplan on tests/cases/check_floorplan_bad, which must fail on its outline"
	@mkdir -p $(TILE_BUILD)
	@openroad -python -no_splash -exit $(DPD_ROOT)/scripts/check_floorplan.py \
	    --db $(TILE_RESULTS)/3_place.odb \
	    --settings $(DPD_ROOT)/tests/cases/check_floorplan_bad/setup.mk \
	    > $(TILE_BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep "^check_floorplan" $(TILE_BUILD)/check_floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q "cannot parse TILE_OUTLINE" $(TILE_BUILD)/check_floorplan_bad.log; then \
	  echo "check_floorplan failed as expected"; \
	else \
	  echo "check_floorplan did not fail on the bad outline"; exit 1; \
	fi
