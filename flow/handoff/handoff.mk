# Handoff views

# The views are written from the final databases of release 1.2, the tile
# and the top with their spare cells. No handoff target builds them, so run
# spare-top first, or name other results folders with HANDOFF_TILE_RESULTS
# and HANDOFF_TOP_RESULTS (release 1.1's top:
# HANDOFF_TOP_RESULTS=build/dpd_top_burst/results/asap7/dpd_top/base).
HANDOFF_DIR ?= $(DPD_ROOT)/build/handoff
HANDOFF_TILE_RESULTS ?= $(SPARE_TILE_RESULTS)
HANDOFF_TOP_RESULTS ?= $(SPARE_TOP_RESULTS)
HANDOFF_CORES ?= 3
export HANDOFF_CORES

HANDOFF_FLOW = $(DPD_ROOT)/flow/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CHECK = $(PYTHON) $(HANDOFF_FLOW)/check_views.py
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_CORNERS = slow typical fast
HANDOFF_TILE_DB = $(HANDOFF_TILE_RESULTS)/6_final.odb
HANDOFF_TOP_DB = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TILE_SDC = $(TOP_FLOW)/tile_views.sdc
HANDOFF_TOP_SDC = $(HANDOFF_FLOW)/dpd_top_views.sdc

# libraries by corner
# Each list is asked of the flow once a make run, and only when a handoff
# target needs it.
HANDOFF_TILE_LIBS_slow = $(eval HANDOFF_TILE_LIBS_slow := $(call tile_lib_list,WC_NLDM_LIB_FILES))$(HANDOFF_TILE_LIBS_slow)
HANDOFF_TILE_LIBS_typical = $(eval HANDOFF_TILE_LIBS_typical := $(call tile_lib_list,TC_NLDM_LIB_FILES))$(HANDOFF_TILE_LIBS_typical)
HANDOFF_TILE_LIBS_fast = $(eval HANDOFF_TILE_LIBS_fast := $(call tile_lib_list,BC_NLDM_LIB_FILES))$(HANDOFF_TILE_LIBS_fast)
HANDOFF_TOP_CELLS_slow = $(eval HANDOFF_TOP_CELLS_slow := $(call top_lib_list,WC_NLDM_LIB_FILES))$(HANDOFF_TOP_CELLS_slow)
HANDOFF_TOP_CELLS_typical = $(eval HANDOFF_TOP_CELLS_typical := $(call top_lib_list,TC_NLDM_LIB_FILES))$(HANDOFF_TOP_CELLS_typical)
HANDOFF_TOP_CELLS_fast = $(eval HANDOFF_TOP_CELLS_fast := $(call top_lib_list,BC_NLDM_LIB_FILES))$(HANDOFF_TOP_CELLS_fast)
HANDOFF_SRAM_LIBS = $(eval HANDOFF_SRAM_LIBS := $(call top_lib_list,ADDITIONAL_LIBS))$(HANDOFF_SRAM_LIBS)

# The SRAMs have one view, which serves every corner, as in the top's flow.
# The tile enters by the handoff's own view of the corner.
handoff_top_libs = $(HANDOFF_TOP_CELLS_$(1)) $(HANDOFF_SRAM_LIBS) $(HANDOFF_DIR)/dpd_tile_$(1).lib

# Commands are hashed with the project root taken out, and the thread count
# is read from the environment, so that neither counts as a change.
handoff_stage = mkdir -p $(HANDOFF_LOGS) && cd $(DPD_ROOT) && \
  $(DPD_ROOT)/flow/stage.sh $(HANDOFF_DIR) $(1) $(2) "$(subst $(DPD_ROOT),.,$(3))" --
handoff_session = openroad -no_init -no_splash -threads \$$HANDOFF_CORES -exit $(HANDOFF_FLOW)/$(1) \
  > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(2).log; exit 1; }; \
  grep '^handoff:' $(HANDOFF_LOGS)/$(2).log

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-inputs
handoff: handoff-tile handoff-top
	@$(MAKE) --no-print-directory handoff-check

handoff-tile: handoff-tile-gds handoff-tile-lef handoff-tile-netlist handoff-tile-spef handoff-tile-lib handoff-tile-sdc
handoff-top: handoff-top-gds handoff-top-lef handoff-top-netlist handoff-top-spef handoff-top-lib handoff-top-sdc

# Run the sessions one at a time, even under make -j, so that the handoff
# never takes more than HANDOFF_CORES threads.
.NOTPARALLEL: handoff handoff-tile handoff-top handoff-top-gds handoff-tile-lib handoff-tile-sdc \
  handoff-top-lib handoff-top-sdc

# Stop early on a missing database. The flow targets are not called, so
# that a handoff never starts a stage of the flow.
handoff-inputs:
	@for file in $(HANDOFF_TILE_DB) $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_TOP_DB) $(HANDOFF_TOP_RESULTS)/6_final.gds; do \
	  if [ ! -s $$file ]; then echo "handoff: FAIL no $$file (make tile-final, eco-final)"; exit 1; fi; \
	done
	@echo "handoff: tile from $(HANDOFF_TILE_RESULTS)"
	@echo "handoff: top from $(HANDOFF_TOP_RESULTS)"

# GDS
.PHONY: handoff-tile-gds handoff-top-gds
handoff-tile-gds: handoff-inputs
	@$(call handoff_stage,tile_gds,$(HANDOFF_DIR)/dpd_tile.gds, \
	  cp $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_DIR)/dpd_tile.gds && \
	  $(HANDOFF_CHECK) gds $(HANDOFF_DIR)/dpd_tile.gds --design dpd_tile) \
	  $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_FLOW)/check_views.py

# The top's GDS already holds the tile's, merged by the flow. The check
# compares every cell that both files hold.
handoff-top-gds: handoff-inputs handoff-tile-gds
	@$(call handoff_stage,top_gds,$(HANDOFF_DIR)/dpd_top.gds, \
	  cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/dpd_top.gds && \
	  $(HANDOFF_CHECK) gds $(HANDOFF_DIR)/dpd_top.gds --design dpd_top --child dpd_tile=8 \
	    --same-as $(HANDOFF_DIR)/dpd_tile.gds) \
	  $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/dpd_tile.gds $(HANDOFF_FLOW)/check_views.py

# LEF abstracts
.PHONY: handoff-tile-lef handoff-top-lef
handoff-tile-lef: handoff-inputs
	@$(call handoff_stage,tile_lef,$(HANDOFF_DIR)/dpd_tile.lef, \
	  HANDOFF_DB=$(HANDOFF_TILE_DB) HANDOFF_LEF=$(HANDOFF_DIR)/dpd_tile.lef $(call handoff_session,abstract.tcl,tile_lef) && \
	  $(HANDOFF_CHECK) lef $(HANDOFF_DIR)/dpd_tile.lef --design dpd_tile --supply VDD=M6 --supply VSS=M6) \
	  $(HANDOFF_TILE_DB) $(HANDOFF_FLOW)/abstract.tcl $(HANDOFF_FLOW)/check_views.py

handoff-top-lef: handoff-inputs
	@$(call handoff_stage,top_lef,$(HANDOFF_DIR)/dpd_top.lef, \
	  HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_LEF=$(HANDOFF_DIR)/dpd_top.lef $(call handoff_session,abstract.tcl,top_lef) && \
	  $(HANDOFF_CHECK) lef $(HANDOFF_DIR)/dpd_top.lef --design dpd_top --supply VDD=M9 --supply VSS=M9) \
	  $(HANDOFF_TOP_DB) $(HANDOFF_FLOW)/abstract.tcl $(HANDOFF_FLOW)/check_views.py

# routed netlists
.PHONY: handoff-tile-netlist handoff-top-netlist
handoff_netlist = HANDOFF_DB=$(2) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1).v \
  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1)_physical.v $(call handoff_session,netlist.tcl,$(1)_netlist) && \
  $(HANDOFF_CHECK) verilog $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_physical.v --design $(1)

handoff-tile-netlist: handoff-inputs
	@$(call handoff_stage,tile_netlist,$(HANDOFF_DIR)/dpd_tile_physical.v, \
	  $(call handoff_netlist,dpd_tile,$(HANDOFF_TILE_DB))) \
	  $(HANDOFF_TILE_DB) $(HANDOFF_FLOW)/netlist.tcl $(HANDOFF_FLOW)/check_views.py

handoff-top-netlist: handoff-inputs
	@$(call handoff_stage,top_netlist,$(HANDOFF_DIR)/dpd_top_physical.v, \
	  $(call handoff_netlist,dpd_top,$(HANDOFF_TOP_DB)) \
	    --macro dpd_tile=8 --macro fakeram_256x64=6 --macro fakeram7_64x256=2) \
	  $(HANDOFF_TOP_DB) $(HANDOFF_FLOW)/netlist.tcl $(HANDOFF_FLOW)/check_views.py

# parasitics
.PHONY: handoff-tile-spef handoff-top-spef
handoff_spef = HANDOFF_DB=$(2) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_STEM=$(HANDOFF_DIR)/$(1) \
  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' $(call handoff_session,spef.tcl,$(1)_spef) && \
  $(HANDOFF_CHECK) spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).spef) --design $(1)

handoff-tile-spef: handoff-inputs
	@$(call handoff_stage,tile_spef,$(HANDOFF_DIR)/dpd_tile_fast.spef,$(call handoff_spef,dpd_tile,$(HANDOFF_TILE_DB))) \
	  $(HANDOFF_TILE_DB) $(HANDOFF_RULES) $(HANDOFF_FLOW)/spef.tcl $(HANDOFF_FLOW)/check_views.py

handoff-top-spef: handoff-inputs
	@$(call handoff_stage,top_spef,$(HANDOFF_DIR)/dpd_top_fast.spef,$(call handoff_spef,dpd_top,$(HANDOFF_TOP_DB))) \
	  $(HANDOFF_TOP_DB) $(HANDOFF_RULES) $(HANDOFF_FLOW)/spef.tcl $(HANDOFF_FLOW)/check_views.py

# timing views, one session a corner
.PHONY: handoff-tile-lib handoff-top-lib
handoff_lib = HANDOFF_DB=$(2) HANDOFF_LIBS='$(3)' HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_$(4).spef HANDOFF_SDC=$(5) \
  HANDOFF_CORNER=$(4) HANDOFF_LIB=$(HANDOFF_DIR)/$(1)_$(4).lib $(call handoff_session,timing_view.tcl,$(1)_lib_$(4)) && \
  $(HANDOFF_CHECK) lib $(HANDOFF_DIR)/$(1)_$(4).lib --design $(1) --corner $(4)
handoff_lib_inputs = $(HANDOFF_FLOW)/timing_view.tcl $(HANDOFF_FLOW)/parasitics.tcl $(HANDOFF_FLOW)/check_views.py \
  $(DPD_ROOT)/flow/lib/view_limit.tcl

handoff-tile-lib: handoff-tile-spef
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_stage,tile_lib_$(corner),$(HANDOFF_DIR)/dpd_tile_$(corner).lib, \
	  $(call handoff_lib,dpd_tile,$(HANDOFF_TILE_DB),$(HANDOFF_TILE_LIBS_$(corner)),$(corner),$(HANDOFF_TILE_SDC))) \
	  $(HANDOFF_TILE_DB) $(HANDOFF_DIR)/dpd_tile_$(corner).spef $(HANDOFF_TILE_LIBS_$(corner)) $(HANDOFF_TILE_SDC) \
	  $(handoff_lib_inputs) &&) true
	@$(HANDOFF_CHECK) corners $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dpd_tile_$(corner).lib) \
	  --design dpd_tile --show "dac_code[0]"

handoff-top-lib: handoff-top-spef handoff-tile-lib
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_stage,top_lib_$(corner),$(HANDOFF_DIR)/dpd_top_$(corner).lib, \
	  $(call handoff_lib,dpd_top,$(HANDOFF_TOP_DB),$(call handoff_top_libs,$(corner)),$(corner),$(HANDOFF_TOP_SDC))) \
	  $(HANDOFF_TOP_DB) $(HANDOFF_DIR)/dpd_top_$(corner).spef $(call handoff_top_libs,$(corner)) $(HANDOFF_TOP_SDC) \
	  $(handoff_lib_inputs) &&) true
	@$(HANDOFF_CHECK) corners $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dpd_top_$(corner).lib) \
	  --design dpd_top --show "dac_code[0]"

# mode constraints
# Each mode's SDC is read on the final database with every corner loaded and
# written out whole. A second session reads the written file alone at the
# typical corner, and its slack must equal the first's.
.PHONY: handoff-tile-sdc handoff-top-sdc
handoff_sdc = HANDOFF_DB=$(2) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_MODE_SDC=$(3) \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call $(6),$(corner))' \
    HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/$(1)_$(corner).spef) \
  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)_$(4).sdc $(call handoff_session,mode_sdc.tcl,$(1)_sdc_$(4)) && \
  HANDOFF_DB=$(2) HANDOFF_CORNER=typical HANDOFF_LIBS='$(call $(6),typical)' \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_typical.spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)_$(4).sdc \
  $(call handoff_session,sdc_readback.tcl,$(1)_sdc_$(4)_readback) && \
  $(HANDOFF_CHECK) sdc $(HANDOFF_DIR)/$(1)_$(4).sdc $(5) \
    --written-log $(HANDOFF_LOGS)/$(1)_sdc_$(4).log --read-log $(HANDOFF_LOGS)/$(1)_sdc_$(4)_readback.log
handoff_sdc_inputs = $(HANDOFF_FLOW)/mode_sdc.tcl $(HANDOFF_FLOW)/sdc_readback.tcl $(HANDOFF_FLOW)/parasitics.tcl \
  $(HANDOFF_FLOW)/check_views.py /opt/signoff/sdc.tcl
handoff_tile_libs = $(HANDOFF_TILE_LIBS_$(1))
HANDOFF_TILE_MODES = func:--clock=clk=889:--case=scan_en=0 shift:--clock=clk=10000:--case=scan_en=1
HANDOFF_TOP_MODES = func:--clock=clk=889:--clock=reg_clk=4000:--case=scan_en=0:--exceptions=set_max_delay:--exceptions=set_false_path \
  shift:--clock=clk=10000:--clock=reg_clk=10000:--case=scan_en=1:--exceptions=set_max_delay:--exceptions=set_false_path
handoff_mode = $(word 1,$(subst :, ,$(1)))
handoff_mode_checks = $(wordlist 2,99,$(subst :, ,$(1)))

handoff-tile-sdc: handoff-tile-spef
	@$(foreach entry,$(HANDOFF_TILE_MODES),$(call handoff_stage,tile_sdc_$(call handoff_mode,$(entry)),$(HANDOFF_DIR)/dpd_tile_$(call handoff_mode,$(entry)).sdc, \
	  $(call handoff_sdc,dpd_tile,$(HANDOFF_TILE_DB),$(DPD_ROOT)/constraints/dpd_tile.$(call handoff_mode,$(entry)).sdc,$(call handoff_mode,$(entry)),$(call handoff_mode_checks,$(entry)),handoff_tile_libs)) \
	  $(HANDOFF_TILE_DB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dpd_tile_$(corner).spef $(HANDOFF_TILE_LIBS_$(corner))) \
	  $(DPD_ROOT)/constraints/dpd_tile.$(call handoff_mode,$(entry)).sdc $(DPD_ROOT)/constraints/dpd_tile.sdc $(handoff_sdc_inputs) &&) true

handoff-top-sdc: handoff-top-spef handoff-tile-lib
	@$(foreach entry,$(HANDOFF_TOP_MODES),$(call handoff_stage,top_sdc_$(call handoff_mode,$(entry)),$(HANDOFF_DIR)/dpd_top_$(call handoff_mode,$(entry)).sdc, \
	  $(call handoff_sdc,dpd_top,$(HANDOFF_TOP_DB),$(DPD_ROOT)/constraints/dpd_top.$(call handoff_mode,$(entry)).sdc,$(call handoff_mode,$(entry)),$(call handoff_mode_checks,$(entry)),handoff_top_libs)) \
	  $(HANDOFF_TOP_DB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dpd_top_$(corner).spef $(call handoff_top_libs,$(corner))) \
	  $(DPD_ROOT)/constraints/dpd_top.$(call handoff_mode,$(entry)).sdc $(DPD_ROOT)/constraints/dpd_top.sdc $(handoff_sdc_inputs) &&) true

# every view again, without writing any
handoff-check:
	@$(HANDOFF_CHECK) gds $(HANDOFF_DIR)/dpd_tile.gds --design dpd_tile
	@$(HANDOFF_CHECK) gds $(HANDOFF_DIR)/dpd_top.gds --design dpd_top --child dpd_tile=8 --same-as $(HANDOFF_DIR)/dpd_tile.gds
	@$(HANDOFF_CHECK) lef $(HANDOFF_DIR)/dpd_tile.lef --design dpd_tile --supply VDD=M6 --supply VSS=M6
	@$(HANDOFF_CHECK) lef $(HANDOFF_DIR)/dpd_top.lef --design dpd_top --supply VDD=M9 --supply VSS=M9
	@$(HANDOFF_CHECK) verilog $(HANDOFF_DIR)/dpd_tile.v $(HANDOFF_DIR)/dpd_tile_physical.v --design dpd_tile
	@$(HANDOFF_CHECK) verilog $(HANDOFF_DIR)/dpd_top.v $(HANDOFF_DIR)/dpd_top_physical.v --design dpd_top \
	  --macro dpd_tile=8 --macro fakeram_256x64=6 --macro fakeram7_64x256=2
	@$(foreach design,dpd_tile dpd_top, \
	  $(HANDOFF_CHECK) spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(design)_$(corner).spef) --design $(design) && \
	  $(HANDOFF_CHECK) corners $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(design)_$(corner).lib) \
	    --design $(design) --show "dac_code[0]" &&) true
	@$(foreach entry,$(HANDOFF_TILE_MODES),$(HANDOFF_CHECK) sdc $(HANDOFF_DIR)/dpd_tile_$(call handoff_mode,$(entry)).sdc \
	  $(call handoff_mode_checks,$(entry)) --written-log $(HANDOFF_LOGS)/dpd_tile_sdc_$(call handoff_mode,$(entry)).log \
	  --read-log $(HANDOFF_LOGS)/dpd_tile_sdc_$(call handoff_mode,$(entry))_readback.log &&) true
	@$(foreach entry,$(HANDOFF_TOP_MODES),$(HANDOFF_CHECK) sdc $(HANDOFF_DIR)/dpd_top_$(call handoff_mode,$(entry)).sdc \
	  $(call handoff_mode_checks,$(entry)) --written-log $(HANDOFF_LOGS)/dpd_top_sdc_$(call handoff_mode,$(entry)).log \
	  --read-log $(HANDOFF_LOGS)/dpd_top_sdc_$(call handoff_mode,$(entry))_readback.log &&) true
	@echo "handoff: every view in $(HANDOFF_DIR) passed its checks"
