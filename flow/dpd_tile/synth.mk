# dpd_tile synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = dpd_tile
export DESIGN_NICKNAME = dpd_tile

DPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_RTL ?= $(DPD_ROOT)/rtl

# sources, package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TILE_RTL)/dpd_pkg.sv \
                       $(TILE_RTL)/dpd_clock_gate.sv \
                       $(sort $(wildcard $(TILE_RTL)/dpd_tile*.sv))
export SDC_FILE = $(DPD_ROOT)/constraints/dpd_tile.sdc

# The SDC computes its period, which the flow's parser can't read.
export ABC_CLOCK_PERIOD_IN_PS = 889

# library: LVT for every cell, slow corner for mapping
export ASAP7_USE_VT = LVT
export CORNER = WC

# Map adders through ABC rather than the stock FAx1/HAxp5 map, which is
# slower at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Keep every module as a block. The placement fences find the phases, pairs,
# alignment line and kernel by their instance names, and the equal multiples
# of different phase pairs stay apart instead of merging into one broadcast.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
