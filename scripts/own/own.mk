# Project sign-off checks outside signoff

OWN_BUILD ?= $(DPD_ROOT)/build/own
OWN_SCRIPTS = $(DPD_ROOT)/scripts/own
OWN_CASES = $(DPD_ROOT)/tests/cases
SIGNOFF_BUILD ?= $(DPD_ROOT)/build/signoff

# inputs, the final views by default
OWN_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
OWN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
OWN_TILE_PLACED_DB ?= $(TILE_RESULTS)/3_place.odb
OWN_TILE_NETLIST ?= $(SIGNOFF_BUILD)/dpd_tile/layout/final.v
OWN_TOP_NETLIST ?= $(SIGNOFF_BUILD)/dpd_top/layout/final.v
OWN_TILE_SPEF_DIR ?= $(SIGNOFF_BUILD)/dpd_tile/parasitics
OWN_TOP_SPEF_DIR ?= $(SIGNOFF_BUILD)/dpd_top/parasitics

# Liberty of the flat design: kit cells and SRAMs, never the tile's views
own_libs = $(filter-out $(TOP_VIEWS)/%,$(shell $(TOP_ORFS) print-$(1) | sed 's/^$(1): //'))
OWN_ENV = OWN_SLOW_LIBS="$(call own_libs,SLOW_LIB_FILES)" OWN_FAST_LIBS="$(call own_libs,FAST_LIB_FILES)" \
  OWN_TYPICAL_LIBS="$(call own_libs,TC_NLDM_LIB_FILES) $(call own_libs,ADDITIONAL_LIBS)" FLOW_HOME=$(FLOW_HOME)

.PHONY: own-fourstate own-scan own-targets-tile own-targets-top own-skew own-flat-timing own-power own-bad own-bad-spare

own-fourstate:
	@$(OWN_SCRIPTS)/fourstate.sh $(OWN_BUILD)/fourstate_rtl rtl
	@$(OWN_SCRIPTS)/fourstate.sh $(OWN_BUILD)/fourstate_netlist netlist $(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST)

own-scan:
	@$(OWN_SCRIPTS)/scan.sh tile $(OWN_TILE_DB) $(OWN_BUILD)/scan_tile
	@$(OWN_SCRIPTS)/scan.sh top $(OWN_TOP_DB) $(OWN_TILE_DB) $(OWN_BUILD)/scan_top

own-targets-tile:
	@openroad -python -no_splash -exit $(OWN_SCRIPTS)/targets.py tile $(OWN_TILE_DB) --placed $(OWN_TILE_PLACED_DB)

own-targets-top:
	@openroad -python -no_splash -exit $(OWN_SCRIPTS)/targets.py top $(OWN_TOP_DB)

own-skew:
	@$(OWN_ENV) $(OWN_SCRIPTS)/flat.sh skew $(OWN_BUILD)/skew $(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST) \
	  $(OWN_TOP_SPEF_DIR) $(OWN_TILE_SPEF_DIR)

own-flat-timing:
	@$(OWN_ENV) $(OWN_SCRIPTS)/flat.sh timing $(OWN_BUILD)/flat_timing $(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST) \
	  $(OWN_TOP_SPEF_DIR) $(OWN_TILE_SPEF_DIR)

own-power:
	@$(OWN_ENV) $(OWN_SCRIPTS)/power.sh $(OWN_BUILD)/power $(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST)

# Each bad input must fail, and with the message named here
own_expect_fail = log=$(OWN_BUILD)/bad/$(1).log; \
  echo "own-bad: $(1), which must fail with '$(2)'"; \
  if $(3) > $$log 2>&1; then echo "own-bad: FAIL $(1) passed"; exit 1; fi; \
  if grep -q -e '$(2)' $$log; then grep -m 3 -e '$(2)' $$log; echo "own-bad: $(1) failed as expected"; \
  else tail -3 $$log; echo "own-bad: FAIL $(1) failed otherwise"; exit 1; fi

own-bad:
	@mkdir -p $(OWN_BUILD)/bad
	@$(call own_expect_fail,fourstate_bad,FAIL at release: trig_out is x,\
	  $(OWN_SCRIPTS)/fourstate.sh $(OWN_BUILD)/bad/fourstate netlist $(OWN_CASES)/fourstate_bad/dpd_top.v)
	@$(call own_expect_fail,scan_bad,chain 5 FAIL pattern never arrived,\
	  $(OWN_SCRIPTS)/scan.sh tile $(OWN_CASES)/scan_bad/dpd_tile.v $(OWN_BUILD)/bad/scan)
	@for level in tile top; do \
	  echo "read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef" > $(OWN_BUILD)/bad/targets_$$level.tcl; \
	  for lef in L SL; do \
	    echo "read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$${lef}_1x_220121a.lef" >> $(OWN_BUILD)/bad/targets_$$level.tcl; \
	  done; \
	  echo "read_lef $(TOP_VIEWS)/dpd_tile.lef" >> $(OWN_BUILD)/bad/targets_$$level.tcl; \
	  echo "read_def $(OWN_CASES)/targets_bad/dpd_$$level.def" >> $(OWN_BUILD)/bad/targets_$$level.tcl; \
	  echo "write_db $(OWN_BUILD)/bad/targets_$$level.odb" >> $(OWN_BUILD)/bad/targets_$$level.tcl; \
	  openroad -no_init -no_splash -exit $(OWN_BUILD)/bad/targets_$$level.tcl > $(OWN_BUILD)/bad/targets_$${level}_db.log 2>&1 \
	    || { echo "own-bad: FAIL cannot make the $$level database"; exit 1; }; \
	done
	@$(call own_expect_fail,targets_bad_tile,SLVT share 70.0% is over 35.0%,\
	  openroad -python -no_splash -exit $(OWN_SCRIPTS)/targets.py tile $(OWN_BUILD)/bad/targets_tile.odb)
	@$(call own_expect_fail,targets_bad_top,u_tile0 to u_tile1 is [0-9.]* um. limit 0 to 8.0 um,\
	  openroad -python -no_splash -exit $(OWN_SCRIPTS)/targets.py top $(OWN_BUILD)/bad/targets_top.odb)
	@$(call own_expect_fail,skew_bad,FAIL slow hop u_tile6 to u_tile7 skew,\
	  $(OWN_ENV) $(OWN_SCRIPTS)/flat.sh skew $(OWN_BUILD)/bad/skew $(OWN_CASES)/skew_bad/dpd_top.v \
	  $(OWN_CASES)/skew_bad/dpd_tile.v $(OWN_CASES)/skew_bad/top_spef $(OWN_CASES)/skew_bad/tile_spef)
	@$(call own_expect_fail,flat_timing_bad,FAIL slow func slack,\
	  $(OWN_ENV) $(OWN_SCRIPTS)/flat.sh timing $(OWN_BUILD)/bad/flat_timing $(OWN_CASES)/flat_timing_bad/dpd_top.v \
	  $(OWN_CASES)/flat_timing_bad/dpd_tile.v $(OWN_CASES)/flat_timing_bad/top_spef $(OWN_CASES)/flat_timing_bad/tile_spef)
	@$(call own_expect_fail,power_bad,idle power is 100.00% of full load,\
	  $(OWN_ENV) $(OWN_SCRIPTS)/power.sh $(OWN_BUILD)/bad/power $(OWN_CASES)/power_bad/dpd_top.v \
	  $(OWN_CASES)/power_bad/dpd_tile.v $(OWN_CASES)/power_bad/load.saif $(OWN_CASES)/power_bad/idle.saif)
	@echo "own-bad: every bad input failed as expected"

# A tile netlist with spare flops, one of them renamed: an unchained flop
# that is not a spare must fail the scan check.
own-bad-spare:
	@mkdir -p $(OWN_BUILD)/bad
	@printf 'read_db %s\nwrite_verilog %s\n' $(OWN_TILE_DB) $(OWN_BUILD)/bad/scan_spare_raw.v > $(OWN_BUILD)/bad/scan_spare.tcl
	@openroad -no_init -no_splash -exit $(OWN_BUILD)/bad/scan_spare.tcl > $(OWN_BUILD)/bad/scan_spare_db.log 2>&1 \
	  || { echo "own-bad: FAIL cannot write the tile netlist"; exit 1; }
	@grep -q -E '^\s*SDFH\S*\s+spare_' $(OWN_BUILD)/bad/scan_spare_raw.v || { echo "own-bad: FAIL no spare flop in $(OWN_TILE_DB)"; exit 1; }
	@sed -E '0,/^(\s*SDFH\S*\s+)spare_/s//\1unchained_/' $(OWN_BUILD)/bad/scan_spare_raw.v > $(OWN_BUILD)/bad/scan_spare.v
	@$(call own_expect_fail,scan_spare_bad,FAIL tile scan chains,\
	  $(OWN_SCRIPTS)/scan.sh tile $(OWN_BUILD)/bad/scan_spare.v $(OWN_BUILD)/bad/scan_spare)
