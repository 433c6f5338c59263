# dpd_tile flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

DPD_FLOW := $(DPD_ROOT)/flow

# Outline
#
# Fixed at RTL freeze (9a79964) from run t12, whose cells took 6,281 um2
# once placed: at the specification's 54% utilization the core is
# 6,281 / 0.54 = 11,631 um2. At the core height of 193.59 um (717 rows of
# 0.27 um) that is 60.08 um, rounded up to whole sites of 0.054 um:
# 60.102 um, and with the margin below the die is
#   62.262 x 195.75 um (12,187.8 um2)
# The trial synthesis at TERMS = 6 had sized the first outline
# (66.636 x 195.75 um) at 50% placed utilization.
TILE_OUTLINE = 62.262 195.75
TILE_MARGIN = 1.08
TILE_WIDTH = $(word 1,$(TILE_OUTLINE))
TILE_HEIGHT = $(word 2,$(TILE_OUTLINE))
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(TILE_MARGIN) $(TILE_MARGIN) \
  $(shell echo "$(TILE_WIDTH) - $(TILE_MARGIN)" | bc) \
  $(shell echo "$(TILE_HEIGHT) - $(TILE_MARGIN)" | bc)

# corners for implementation
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# floorplan
export PRE_FLOORPLAN_TCL = $(DPD_FLOW)/lib/dont_use.tcl
export FOOTPRINT_TCL = $(DPD_FLOW)/dpd_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DPD_FLOW)/lib/scan_replace.tcl
# The tile holds no synchronizer, so every flop joins a chain.
export SCAN_PLAIN_FLOPS =
export TAPCELL_TCL = $(DPD_FLOW)/lib/tapcell.tcl
export PDN_TCL = $(DPD_FLOW)/dpd_tile/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(DPD_FLOW)/dpd_tile/place.tcl
export POST_GLOBAL_PLACE_TCL = $(DPD_FLOW)/dpd_tile/place_done.tcl
# The reset and swap broadcasts become buffer trees by placement before
# repair_design, which would build them as chains (flow/lib/broadcast_tree.tcl).
export PRE_RESIZE_TCL = $(DPD_FLOW)/lib/broadcast_tree.tcl
# Buffers that timing-driven placement keeps would join no fence and be
# placed outside the stripes, so its repairs stay virtual.
export GPL_KEEP_OVERFLOW = 0
export POST_DETAIL_PLACE_TCL = $(DPD_FLOW)/lib/place_repair.tcl
# Hold inside a block reads a few ps worse in flat timing at the top.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(DPD_FLOW)/dpd_tile/cts_setup.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DPD_FLOW)/dpd_tile/clock.tcl
# The clock file reads the SDC again, after the flow has unset SDC_FILE.
export DPD_TILE_SDC = $(SDC_FILE)
