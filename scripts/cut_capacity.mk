# tracks that the router offers across cuts of a floorplan, after its memories,
# supply straps and layer adjustments

# egress partition: across the strip at the spine's height and beside the south
# template stack, and along its middle between the stacks and over its height
CUT_LIST_esq_egress ?= across-spine h 210.876 - - across-stack h 25 - - \
  along-between v mid between between along-height v mid 0 421.824

define cut_capacity
.PHONY: cut-capacity-$(1)
cut-capacity-$(1): $(FLOW_DIR)/$(1)/stamps/floorplan scripts/cut_capacity.tcl
	CUT_DATABASE=$(abspath $(call flow_results,$(1)))/2_floorplan.odb CUT_LIST='$(CUT_LIST_$(1))' \
	  $$(openroad_script) scripts/cut_capacity.tcl > $(FLOW_DIR)/$(1)/cut_capacity.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$(1)/cut_capacity.log; exit 1; }
	grep -e '^layer' -e '^die' -e '^cut' $(FLOW_DIR)/$(1)/cut_capacity.log
endef
$(eval $(call cut_capacity,esq_egress))
