BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
VIEWS_DIR ?= $(BUILD)/views
CHECK_DIR ?= $(BUILD)/check

placed_def = $(FLOW_DIR)/$(1)/results/asap7/$(1)/base/3_place.def
kit_lefs = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)
comma := ,

.PHONY: check-floorplan check-floorplan-bad check-utilization
check-floorplan: check-floorplan-esq_lane check-floorplan-esq_egress check-floorplan-esq check-floorplan-bad
check-utilization: check-utilization-esq_lane check-utilization-esq_egress check-utilization-esq

# utilization has a target of its own, and every other item of the check is judged without it
define check_floorplan_level
.PHONY: check-floorplan-$(1) check-utilization-$(1)
check-floorplan-$(1): $(FLOW_DIR)/$(1)/stamps/place
	tclsh scripts/check_floorplan.tcl $(1) $(call placed_def,$(1)) flow/$(1)/config.mk $(kit_lefs) $(2)

check-utilization-$(1): $(FLOW_DIR)/$(1)/stamps/place
	tclsh scripts/check_floorplan.tcl -utilization $(1) $(call placed_def,$(1)) flow/$(1)/config.mk $(kit_lefs) $(2)
endef
$(eval $(call check_floorplan_level,esq_lane))
$(eval $(call check_floorplan_level,esq_egress))
top_lefs = $(foreach level,esq_lane esq_egress,$(BUILD)/$(if $(filter place,$(TOP_VIEWS)),views-place,views)/$(level)/$(level).lef)
$(eval $(call check_floorplan_level,esq,$(top_lefs)))

# a copy of a placed DEF that the check must fail with a line that names the fault:
# $(1) case, $(2) level, $(3) LEFs beyond the kit's, $(4) lines that must all appear
define floorplan_case
mkdir -p $(CHECK_DIR); \
sed -f tests/cases/$(1).sed $(call placed_def,$(2)) > $(CHECK_DIR)/$(1).def; \
if tclsh scripts/check_floorplan.tcl $(2) $(CHECK_DIR)/$(1).def flow/$(2)/config.mk $(kit_lefs) $(3) \
  > $(CHECK_DIR)/$(1).log; then \
  cat $(CHECK_DIR)/$(1).log; echo "the check passed the case $(1)"; exit 1; fi; \
for line in $(4); do \
  grep -F "$$line" $(CHECK_DIR)/$(1).log || { cat $(CHECK_DIR)/$(1).log; echo "the case $(1) failed without '$$line'"; exit 1; }; \
done
endef

# The check must fail on a lane whose bc_in[0] pin was moved to the east edge, on a top
# whose lanes 1 and 3 were moved 2.88 um east and on one whose egress partition was moved
# 3.6 um east, both of which widen a channel between partitions past its limit.
check-floorplan-bad: $(FLOW_DIR)/esq_lane/stamps/place $(FLOW_DIR)/esq/stamps/place
	@$(call floorplan_case,lane_pin_on_east_edge,esq_lane,,'bc_in[0] on east')
	@$(call floorplan_case,top_lanes_east,esq,$(top_lefs),'FAIL channel width: u_lane0 to u_lane1$(comma) 14.832 um wide' \
	  'FAIL channel width: u_lane2 to u_lane3$(comma) 14.832 um wide')
	@$(call floorplan_case,top_egress_east,esq,$(top_lefs),'FAIL channel width: u_lane1 to u_egress$(comma) 15.600 um wide' \
	  'FAIL channel width: u_lane3 to u_egress$(comma) 15.600 um wide')
