# settings shared by the partitions, by stage of the flow

COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export ASAP7_USE_VT ?= LVT RVT

# corners: synthesis and repair at the slow corner, hold at the fast one
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan

export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# The global router's estimate leaves overflow in hot spots that the detailed
# router clears (the egress partition: 70,020 tracks over, then no violation),
# so global routing goes on and the detailed router's count is judged instead.
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_report.tcl

# final report
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final.tcl

# the fakeregfiles have no layout
export GDS_ALLOW_EMPTY = fake.*

include $(COMMON_DIR)/repair.mk
include $(COMMON_DIR)/cts.mk
include $(COMMON_DIR)/route.mk
