BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
VIEWS_DIR ?= $(BUILD)/views
CHECK_DIR ?= $(BUILD)/check

placed_def = $(FLOW_DIR)/$(1)/results/asap7/$(1)/base/3_place.def
kit_lefs = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)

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

# the check must fail on a lane whose bc_in[0] pin was moved to the east edge
check-floorplan-bad: $(FLOW_DIR)/esq_lane/stamps/place
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/lane_pin_on_east_edge.sed $(call placed_def,esq_lane) > $(CHECK_DIR)/lane_pin_on_east_edge.def
	if tclsh scripts/check_floorplan.tcl esq_lane $(CHECK_DIR)/lane_pin_on_east_edge.def flow/esq_lane/config.mk \
	  $(kit_lefs) > $(CHECK_DIR)/lane_pin_on_east_edge.log; then \
	  cat $(CHECK_DIR)/lane_pin_on_east_edge.log; echo "the check passed a pin on the wrong edge"; exit 1; fi
	grep -F 'bc_in[0] on east' $(CHECK_DIR)/lane_pin_on_east_edge.log
