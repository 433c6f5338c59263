# dpd_top flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

DPD_FLOW := $(DPD_ROOT)/flow
TOP_VIEWS ?= $(DPD_ROOT)/build/dpd_top/views

# Sizes from their sources. The tile's comes from the view that the top
# places, and only without one from TILE_OUTLINE, so that a tile rerun with a
# new outline can't leave the die and the view apart.
lef_size = $(if $(1),$(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;.*/\1 \2/p' $(1) 2>/dev/null))
lef_width = $(word 1,$(call lef_size,$(1)))
TILE_SIZE := $(or $(call lef_size,$(TOP_VIEWS)/dpd_tile.lef), \
  $(shell sed -n 's/^TILE_OUTLINE *= *//p' $(DPD_FLOW)/dpd_tile/setup.mk))
TILE_WIDTH := $(word 1,$(TILE_SIZE))
TILE_HEIGHT := $(word 2,$(TILE_SIZE))
PATTERN_WIDTH := $(call lef_width,$(SRAM_HOME)/lef/fakeram_256x64.lef)
KERNEL_WIDTH := $(call lef_width,$(SRAM_HOME)/lef/fakeram7_64x256.lef)

sum = $(if $(1),$(shell awk 'BEGIN { printf "%.3f", $(1) }'))
round_up = $(if $(2),$(shell awk 'BEGIN { printf "%.3f", $(2) * int(($(1)) / $(2) + 0.999) }'))

# Floorplan
#
# One east-west row. The tile sets the height, here for the tile view of
# 62.262 x 195.75 um:
#   die margin, 2 rows                           0.54
#   south strip, 6 rows of DAC port buffers      1.62
#   tile                                       195.75
#   north strip, 8 rows of clock feed            2.16
#   die margin                                   0.54
#   die height                                 200.61
# The tile stands at y = 2.16 um. Its origin must be a multiple of 2.16 um
# (rows of 0.27 um, M4 tracks of 0.048 um) and, in x, of 0.432 um (sites of
# 0.054 um, M3 tracks of 0.036 um, M4 and M5 tracks of 0.048 um). Every tile
# pin then lies on a track of the top, and each hop, each DAC code and the
# clock feed run straight.
#
# The west zone, from the west edge:
#   die margin                                   0.54
#   pin zone, port buffers                       6.48
#   pattern bank A, pins east                   16.72
#   read column                                  8.64
#   pattern bank B, pins west                   16.72
#   gap                                          2.16
#   kernel SRAMs, pins east                     33.25
#   sequencer column                            17.28
#   sum 101.79, rounded up to the tile grid    101.952 (tile 0 at x)
# The columns are set by wiring, not by area. The pin zone must hold a pair
# of M5 straps (at most 5.3 um apart) wherever the grid falls. The read
# column takes 417 pins of each bank, the mux of 192 read bits between them
# and the hold buffers of the 60 address and enable pins of the banks (five
# each, 26 um2). The sequencer column takes the 2 x 521 pins of the kernel
# SRAMs and about 512 vertical wires in front of them (write data in and read
# data to the beat mux) at half of the M3, M5 and M7 tracks (32 a um),
# 16 um, plus the hold buffers of their 16 address and enable pins. Write
# data cross from the register clock and need no hold buffers. The banks
# stand level with the symbol pins of tile 0 and the kernel SRAMs low, level
# with its kernel pins, so the columns are free for rows above and below.
#
# Tiles and strips:
#   tile pitch, 62.262 + 4.0 rounded up to 0.432      66.528 (channel 4.266)
#   eight tiles and seven channels                  527.958
#   east strip, as wide as a channel, for the scan_out buffers   4.266
#   die margin                                         0.54
#   die width                                        634.716
# The channel holds the ties of the unused west pins, the hop wires' hold
# buffers and a pair of M5 straps. A hop crosses 4.2 um of M4 (2 ps).
#
# Logic area, from the synthesis (817.6 um2, 1,195 flops):
#   scan swap, 1,195 x (0.3645 - 0.2916)             +87 um2
#   port buffers, 865 x 0.0875                       +76 um2
#   ties of the tile inputs, 192 x 0.0437             +8 um2
#   hold buffers at the SRAMs, 380 x 0.0875          +33 um2
#   repair and tree                                  +15%
#   cells at placement                             1,180 um2
# The core holds 111,700 um2 of macros and 21,600 um2 of rows, so the rows
# stay under 10% full and the density target spreads cells only locally.
TOP_MARGIN = 0.54
TOP_GRID = 0.432
TOP_TILE_Y = 2.16
TOP_NORTH_STRIP = 2.16
TOP_PIN_ZONE = 6.48
TOP_READ_COLUMN = 8.64
TOP_BANK_GAP = 2.16
TOP_SEQUENCER_COLUMN = 17.28
TOP_CHANNEL_MIN = 4.0

TOP_WEST_ZONE := $(call sum,$(TOP_MARGIN) + $(TOP_PIN_ZONE) + 2 * $(PATTERN_WIDTH) + $(TOP_READ_COLUMN) \
  + $(TOP_BANK_GAP) + $(KERNEL_WIDTH) + $(TOP_SEQUENCER_COLUMN))
export TOP_TILE_X := $(call round_up,$(TOP_WEST_ZONE),$(TOP_GRID))
export TOP_TILE_PITCH := $(call round_up,$(TILE_WIDTH) + $(TOP_CHANNEL_MIN),$(TOP_GRID))
TOP_CHANNEL := $(call sum,$(TOP_TILE_PITCH) - $(TILE_WIDTH))
TOP_WIDTH := $(call sum,$(TOP_TILE_X) + 8 * $(TOP_TILE_PITCH) + $(TOP_MARGIN))
TOP_HEIGHT := $(call sum,$(TOP_TILE_Y) + $(TILE_HEIGHT) + $(TOP_NORTH_STRIP) + $(TOP_MARGIN))
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) \
  $(call sum,$(TOP_WIDTH) - $(TOP_MARGIN)) $(call sum,$(TOP_HEIGHT) - $(TOP_MARGIN))
export TOP_PIN_ZONE TOP_READ_COLUMN TOP_BANK_GAP TOP_TILE_Y

# macros and their views
export ADDITIONAL_LEFS += $(TOP_VIEWS)/dpd_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_VIEWS)/dpd_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_VIEWS)/dpd_tile_fast.lib
export CORNERS = slow fast
# The GDS merge takes the routed tile's GDS.
export ADDITIONAL_GDS = $(TILE_GDS)

# layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# floorplan
export PRE_FLOORPLAN_TCL = $(DPD_FLOW)/lib/dont_use.tcl
export FOOTPRINT_TCL = $(DPD_FLOW)/dpd_top/pins.tcl
export POST_FLOORPLAN_TCL = $(DPD_FLOW)/lib/scan_replace.tcl
export SCAN_PLAIN_FLOPS =
export MACRO_PLACEMENT_TCL = $(DPD_FLOW)/dpd_top/macros.tcl

# The macro placer then finds every macro fixed. With its default halo of
# 10 um it still stops, because the tile and its halo exceed the core.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(DPD_FLOW)/dpd_top/tapcell.tcl
export PDN_TCL = $(DPD_FLOW)/dpd_top/pdn.tcl
export POST_PDN_TCL = $(DPD_FLOW)/dpd_top/bumps.tcl
export TOP_POWER_SOURCES = $(WORK_HOME)/power_sources.toml

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DPD_FLOW)/dpd_top/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(DPD_FLOW)/dpd_top/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(DPD_FLOW)/dpd_top/supply.tcl
# Hold is repaired to 30 ps at placement, the tree and global route, and
# into the tiles 15 ps more (constraints/dpd_top.sdc). On run p10 the worst
# FF hold slack fell from global route to sign-off's extracted wires by
# 22.5 ps at a top register and 40.6 ps at tile 0's inputs, whose clock pin
# arrived on the routed strip later than estimated. A margin of 40 ps
# everywhere had added 3,822 hold buffers at the tree.
export HOLD_SLACK_MARGIN = 30
# Slew and capacitance repair with a margin, at placement and at global
# route. Repaired to the limit, run p6 routed with 54 pins over the 320 ps
# slew limit at SS, all on nets of up to 91 loads whose buffer the placer
# had left 10 to 30 um from them (place2957 at the kernel SRAMs).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(DPD_FLOW)/dpd_top/cts_setup.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DPD_FLOW)/dpd_top/clock.tcl
# The tiles' branch and the top's registers aligned again on global routes
# (grt_align.tcl), ahead of the flow's own global route and repairs.
export PRE_GLOBAL_ROUTE_TCL = $(DPD_FLOW)/dpd_top/grt_align.tcl
export DPD_TOP_SDC = $(SDC_FILE)
export DPD_TILE_VIEWS = $(TOP_VIEWS)

# global route
#
# The trial global route (tile views from its clock tree) used under 11% of
# any layer and left 4 units of overflow, all in the gcell column just
# inside tile 1's east edge, on two pairs of its hop pins (sym_out 36/37 and
# 125/126). Gcells are 0.57 um wide from the die origin, and that edge lies
# 0.036 um past a gcell boundary, so the gcell that holds those pins is
# wholly inside the tile's obstruction, with one track of access capacity
# for two routes. No tile's edge is alike, and no grid origin keeps all 16
# tile edges clear of a boundary (the widest margin is 0.024 um). A lower
# layer adjustment changed nothing there (same 4 units). The detailed router
# works on the real pin shapes, where each hop leaves its pin straight east
# on M4, so the global route may end with this overflow; the top's detailed
# route must then end with no violation, which the route stage reports.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# final report
export PRE_FINAL_REPORT_TCL = $(DPD_FLOW)/dpd_top/layer_rc.tcl
