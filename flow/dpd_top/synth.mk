# dpd_top synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = dpd_top
export DESIGN_NICKNAME = dpd_top

DPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_RTL ?= $(DPD_ROOT)/rtl

# Sources, package first. The tile is a black box, known by a stub of its
# ports that tile_stub.tcl writes from its sources.
TILE_STUB ?= $(DPD_ROOT)/build/dpd_top/dpd_tile_stub.v
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_RTL)/dpd_pkg.sv \
                       $(TOP_RTL)/dpd_clock_gate.sv \
                       $(TOP_RTL)/dpd_sync.sv \
                       $(TOP_RTL)/dpd_regs.sv \
                       $(TOP_RTL)/dpd_seq.sv \
                       $(TOP_RTL)/dpd_kstore.sv \
                       $(TOP_RTL)/dpd_trig.sv \
                       $(TOP_RTL)/dpd_sram_pattern.sv \
                       $(TOP_RTL)/dpd_sram_kernel.sv \
                       $(TILE_STUB) \
                       $(TOP_RTL)/dpd_top.sv
export SYNTH_BLACKBOXES = dpd_tile
export SDC_FILE = $(DPD_ROOT)/constraints/dpd_top.sdc

# The SDC computes its periods, which the flow's parser can't read.
export ABC_CLOCK_PERIOD_IN_PS = 889

# SRAMs from the platform, as black boxes with their own views
SRAM_HOME = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/fakeram_256x64.lef \
                         $(SRAM_HOME)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(SRAM_HOME)/lib/NLDM/fakeram_256x64.lib \
                         $(SRAM_HOME)/lib/NLDM/fakeram7_64x256.lib

# library: LVT for every cell, slow corner for mapping
export ASAP7_USE_VT = LVT
export CORNER = WC

# Map adders through ABC, as in the tile.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
