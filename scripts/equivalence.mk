BUILD ?= build
PYTHON ?= python3

ifndef openroad_script
include tools/tools.mk
endif

# the equivalence check of each level's final netlist with its RTL
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_WALL ?= 900
EQUIVALENCE_LIBS = $(call corner_libs,SS)
equivalence_clocks = $(if $(filter esq,$(1)),clk apb_clk,clk)

# Scan is inserted in layout, so scan_en is held at 0 and scan_out, which the RTL ties
# low, is left out of both designs, as the sign-off configurations list them.
EQUIVALENCE_HOLDS := scan_en=0
EQUIVALENCE_LAYOUT_PORTS := scan_out

# $(1) level, $(2) netlist, $(3) work folder
equivalence = $(call equivalence_command,$(1),$(2),$(3),$(call equivalence_clocks,$(1)),$(EQUIVALENCE_HOLDS),\
  $(EQUIVALENCE_LAYOUT_PORTS),$(EQUIVALENCE_LIBS),$(EQUIVALENCE_WALL))

.PHONY: equivalence equivalence-xfail
equivalence: $(addprefix equivalence-,esq_lane esq_egress esq)
equivalence-xfail: $(addprefix equivalence-xfail-,esq_lane esq_egress esq)

# The bad case is the final database with one scan flop's data pin on its scan input's
# net, and the check must find the netlist different from the RTL.
define equivalence_level
.PHONY: equivalence-$(1) equivalence-xfail-$(1)
equivalence-$(1): $(FLOW_DIR)/$(1)/stamps/final $(SYNTH_DIR)/$(1)/$(1).v
	$$(call equivalence,$(1),$(call flow_results,$(1))/6_final.v,$(EQUIVALENCE_DIR)/$(1))

$(EQUIVALENCE_DIR)/cases/$(1).v: $(FLOW_DIR)/$(1)/stamps/final tests/cases/scan_data_on_chain.tcl scripts/write_netlist.tcl
	mkdir -p $$(@D)
	$$(call write_netlist,$(call flow_results,$(1))/6_final.odb,$$@,tests/cases/scan_data_on_chain.tcl) > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; exit 1; }
	grep '^case: ' $$@.log

equivalence-xfail-$(1): $(EQUIVALENCE_DIR)/cases/$(1).v $(SYNTH_DIR)/$(1)/$(1).v
	@$$(call expect_script_failure,$$(call equivalence,$(1),$(EQUIVALENCE_DIR)/cases/$(1).v,$(EQUIVALENCE_DIR)/cases/$(1)),\
	  $(EQUIVALENCE_DIR)/cases/$(1).log,1,'^EQUIVALENCE FAIL: .* differs from the RTL of $(1)')
endef
$(foreach level,esq_lane esq_egress esq,$(eval $(call equivalence_level,$(level))))
