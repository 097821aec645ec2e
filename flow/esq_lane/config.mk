LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = esq_lane
export DESIGN_NICKNAME = esq_lane

# repairs may swap to SLVT, which is held to a quarter of the cells, and LVT
# stays first for the ties, taps and hold buffers
export ASAP7_USE_VT = LVT RVT SLVT

# clock inverters stay off data nets, because the floorplan check follows a
# scan chain only through plain buffers and inverters
override DONT_USE_CELLS += CKINVDC*_ASAP7_75t_*
export DONT_USE_CELLS

include $(LANE_DIR)/../common/partition.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# 210 by 150 um at 62 %, on the grids of the rows and of the M4 and M6 tracks
export DIE_AREA = 0 0 209.952 149.952
# the grid has no ring, so the core comes within two rows of the die's edges
export CORE_AREA = 0.54 0.54 209.412 149.31

export FOOTPRINT_TCL = $(LANE_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export PLACE_DENSITY ?= 0.60
export PLACE_REPAIR_TIMING = 1

# the repairs keep 15 ps of setup in hand, because extraction of the routed
# lane found long wires up to 16 ps slower than the estimate at global routing
export SETUP_SLACK_MARGIN = 15

# clock tree
# every memory gets a clock buffer of its own ahead of the leaf; on a leaf of
# some 40 registers the memories' clocks came late, and the hold buffers on
# their write data were left driving 70 um wires
export CTS_EARLY_MEMORIES = fakeregfile_128x64 fakeram_256x128 fakeram7_64x256
