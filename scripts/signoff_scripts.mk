SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build
SEED ?= 1
THREADS ?= 8
PYTHON ?= python3

ifndef openroad_script
include tools/tools.mk
endif

.PHONY: signoff-scripts signoff-scripts-xfail scan-shift scan-shift-xfail
signoff-scripts: scan-shift
signoff-scripts-xfail: scan-shift-xfail

level_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
level_stamp = $(BUILD)/flow/$(1)/stamps/$(2)

# a run that must fail: $(1) command, $(2) log, $(3) exit status, $(4) quoted patterns that must all appear
define expect_script_failure
status=0; $(1) > $(strip $(2)) 2>&1 || status=$$?; \
for pattern in $(4); do \
  grep -q -e "$$pattern" $(2) || { echo "$@: '$$pattern' is missing, log in $(strip $(2))"; exit 1; }; \
done; \
if [ $$status -ne $(3) ]; then echo "$@: expected exit status $(3), got $$status, log in $(strip $(2))"; exit 1; fi; \
echo "$@: failed as expected, log in $(strip $(2))"
endef

# netlist of a database: $(1) database, $(2) netlist, $(3) edit script or nothing
write_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) NETLIST_EDIT=$(3) $(openroad_script) scripts/write_netlist.tcl

# scan shift
SCAN_DIR := $(BUILD)/scan_shift
SCAN_STAGE ?= final
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = $(sort $(wildcard tb/models/*.v))
SCAN_BENCH := tests/scan_shift/scan_shift_tb.sv
scan_database = $(call level_results,$(1))/$(if $(filter place,$(SCAN_STAGE)),3_place,6_final).odb

define scan_netlist
$(SCAN_DIR)/$(SCAN_STAGE)/$(1).v: $(call level_stamp,$(1),$(SCAN_STAGE)) scripts/write_netlist.tcl
	mkdir -p $$(@D)
	$$(call write_netlist,$$(call scan_database,$(1)),$$@,) > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
endef
$(foreach level,esq esq_lane esq_egress,$(eval $(call scan_netlist,$(level))))

# $(1) level, $(2) netlists, first the level's own, $(3) clocks, $(4) work folder
scan_shift = $(PYTHON) scripts/scan_shift.py --top $(1) $(addprefix --netlist ,$(2)) $(addprefix --clock ,$(3)) \
  --cells $(SCAN_CELLS) $(addprefix --model ,$(SCAN_MODELS)) --bench $(SCAN_BENCH) --seed $(SEED) \
  --work $(4) -- $(call scan_shift_simulator,$(4))

define scan_level
.PHONY: scan-shift-$(1)
scan-shift: scan-shift-$(1)
scan-shift-$(1): $(foreach level,$(2),$(SCAN_DIR)/$(SCAN_STAGE)/$(level).v) $(SCAN_BENCH) scripts/scan_shift.py
	$$(call scan_shift,$(1),$(foreach level,$(2),$(SCAN_DIR)/$(SCAN_STAGE)/$(level).v),$(3),$(SCAN_DIR)/$(SCAN_STAGE)/$(1))
endef
$(eval $(call scan_level,esq_lane,esq_lane,clk))
$(eval $(call scan_level,esq_egress,esq_egress,clk))
$(eval $(call scan_level,esq,esq esq_lane esq_egress,clk apb_clk))

# The check must fail on a lane whose chains 2 and 5 trade a link, and on one whose chains
# are whole but one flop has no scan enable.
SCAN_CASE_DIR := $(SCAN_DIR)/cases
SCAN_CASES := scan_links_swapped scan_enable_open

define scan_case_netlist
$(SCAN_CASE_DIR)/$(1).v: $(call level_stamp,esq_lane,$(SCAN_STAGE)) tests/cases/$(1).tcl scripts/write_netlist.tcl
	mkdir -p $$(@D)
	$$(call write_netlist,$$(call scan_database,esq_lane),$$@,tests/cases/$(1).tcl) > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; exit 1; }
endef
$(foreach case,$(SCAN_CASES),$(eval $(call scan_case_netlist,$(case))))
scan_case = $(call scan_shift,esq_lane,$(SCAN_CASE_DIR)/$(1).v,clk,$(SCAN_CASE_DIR)/$(1))

scan-shift-xfail: $(foreach case,$(SCAN_CASES),$(SCAN_CASE_DIR)/$(case).v)
	@$(call expect_script_failure,$(call scan_case,scan_links_swapped),$(SCAN_CASE_DIR)/scan_links_swapped.log,1,\
	  'chain 2 ends at port scan_out.5.' 'chain 2: .* repeats the input of chain 5 after')
	@$(call expect_script_failure,$(call scan_case,scan_enable_open),$(SCAN_CASE_DIR)/scan_enable_open.log,1,\
	  'SCAN SHIFT FAIL: chain [0-7]: the output never repeats the input$$')
