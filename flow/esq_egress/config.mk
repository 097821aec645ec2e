EGRESS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = esq_egress
export DESIGN_NICKNAME = esq_egress

# Repair may take SLVT cells for the long wires of the strip. LVT stays first,
# so that flops and clock buffers remain LVT.
export ASAP7_USE_VT = LVT RVT SLVT

include $(EGRESS_DIR)/../common/partition.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export DIE_AREA = 0 0 116.64 232.512
export CORE_AREA = 1.08 1.08 115.56 231.39

export FOOTPRINT_TCL = $(EGRESS_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(EGRESS_DIR)/macros.tcl
export PLACE_DENSITY ?= 0.62
export PLACE_REPAIR_TIMING = 1
export POST_DETAIL_PLACE_TCL = $(EGRESS_DIR)/place.tcl
# placement weights late nets more, since most late paths here are wires along the strip
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 10 -timing_driven_nets_percentage 30

# The routed layout came out 19.8 ps short of setup on the template words into
# the IPv4 nibble sums, which the repair at global routing had met, and the ECO
# on the routed layout won back only 14 ps, so the repairs keep 15 ps in hand
# as the lane's do.
export SETUP_SLACK_MARGIN = 15
