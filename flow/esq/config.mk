TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(TOP_DIR)/../common)

export DESIGN_NAME = esq
export DESIGN_NICKNAME = esq
export PLATFORM = asap7
export ASAP7_USE_VT ?= LVT RVT

# partitions as blocks, from their own flows' views
PARTITION_VIEWS ?= $(abspath $(TOP_DIR)/../../build/views)
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/esq_lane/esq_lane.lef $(PARTITION_VIEWS)/esq_egress/esq_egress.lef
# The routed partitions are timed by their budget views, whose ports ask for their
# budgets rather than what the partitions' own paths leave, so that the top meets
# its share of each port budget.
ifeq ($(PARTITION_BUDGET_VIEWS),1)
export SLOW_BLOCK_LIBS = $(PARTITION_VIEWS)/esq_lane/esq_lane_budget_slow.lib $(PARTITION_VIEWS)/esq_egress/esq_egress_budget_slow.lib
export FAST_BLOCK_LIBS = $(PARTITION_VIEWS)/esq_lane/esq_lane_budget_fast.lib $(PARTITION_VIEWS)/esq_egress/esq_egress_budget_fast.lib
else
export SLOW_BLOCK_LIBS = $(PARTITION_VIEWS)/esq_lane/esq_lane_slow.lib $(PARTITION_VIEWS)/esq_egress/esq_egress_slow.lib
export FAST_BLOCK_LIBS = $(PARTITION_VIEWS)/esq_lane/esq_lane_fast.lib $(PARTITION_VIEWS)/esq_egress/esq_egress_fast.lib
endif
export TYPICAL_BLOCK_LIBS = $(PARTITION_VIEWS)/esq_lane/esq_lane_typical.lib $(PARTITION_VIEWS)/esq_egress/esq_egress_typical.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/esq_lane/esq_lane.gds $(PARTITION_VIEWS)/esq_egress/esq_egress.gds

# corners
export CORNER = WC
export CORNERS ?= slow fast
export SLOW_LIB_FILES ?= $(WC_NLDM_LIB_FILES) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES ?= $(BC_NLDM_LIB_FILES) $(FAST_BLOCK_LIBS)

# floorplan: 569 by 427 um
export DIE_AREA = 0 0 568.84 426.88
export CORE_AREA = 2.16 2.16 566.676 424.71
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/channels.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# routing layers: signals to M7, supply on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
# The configuration controller, the APB side and the crossbar met the clock,
# APB and scan wires at the mouth of the channel between lanes 2 and 3 at 68%
# cell density at 0.55, and the detailed router stalled there near 200
# violations. A density cap over the spot would cover fixed taps, which the
# detailed placer rejects, so the whole top places sparser.
export PLACE_DENSITY ?= 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# setup repair after placement, against the partitions' insertion delay that the
# constraints give the top's registers until the tree is built
export PLACE_REPAIR_TIMING = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_report.tcl

export GDS_ALLOW_EMPTY = fake.*

include $(COMMON_DIR)/repair.mk
include $(COMMON_DIR)/cts.mk
include $(COMMON_DIR)/route.mk
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl

# M8 and M9 have no resistance in the kit's layer table, which stops the
# final report's drop analysis; the extraction rules' values stand in
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final.tcl

# timing as sign-off reads it
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final.tcl

# The top's last misses after routing were 40 ps on the copy reports into the
# dispatcher, beyond the 30 ps that the routed ECO takes on by default.
export ECO_SETUP_REACH = 60
# The routed ECO now times the layout as sign-off extracts and constrains it,
# which on the release layout left 0.7 ps between them on the worst path, so it
# keeps 3 ps where it kept 15 (routed-eco run).
export ECO_SETUP_MARGIN = 3
# Hold as well is timed as sign-off times it, so 3 ps will do. At 8 ps the
# stage repaired out_ready into the egress partition at +3.9 ps, where its
# view's hold arc reads about 10 ps less than flat timing does, and the 663
# buffers that the repair placed took the top's setup from +25.7 to +2.9 ps.
export ECO_HOLD_MARGIN = 3

# Sign-off's timing of the routed top read 12 ps less than the final report on
# the paths from scan_in (-9.5 ps against +2.5 ps), so the repairs keep 15 ps
# in hand as the partitions' do.
export SETUP_SLACK_MARGIN = 15
