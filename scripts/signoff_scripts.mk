SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build
SEED ?= 1
THREADS ?= 8
PYTHON ?= python3

ifndef openroad_script
include tools/tools.mk
endif

# make signoff runs these scripts and their bad cases after the sign-off command
.PHONY: signoff-scripts signoff-scripts-xfail flat-timing flat-timing-xfail scan-shift scan-shift-xfail
signoff-scripts: flat-timing scan-shift
signoff-scripts-xfail: flat-timing-xfail scan-shift-xfail

level_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
level_stamp = $(BUILD)/flow/$(1)/stamps/$(2)
stage_database = $(call level_results,$(1))/$(if $(filter place,$(2)),3_place,$(if $(filter cts,$(2)),4_cts,6_final)).odb

CELL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_VT := LVT RVT SLVT
MEMORY_LIBS := $(addprefix $(CELL_LIB_DIR)/,fakeram_256x128.lib fakeregfile_128x64.lib fakeram7_64x256.lib)

# liberty of a corner, $(1) SS or FF; the memories have a typical view only, which the SDC derates
corner_libs = $(foreach vt,$(CELL_VT),$(addprefix $(CELL_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(MEMORY_LIBS)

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

# flat timing
FLAT_DIR := $(BUILD)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_PARTITIONS := u_lane0=esq_lane u_lane1=esq_lane u_lane2=esq_lane u_lane3=esq_lane u_egress=esq_egress

# The routed top and the partitions' views are timed by default. FLAT_STAGE = place or cts
# times netlists of those stages' databases with parasitics estimated from the placement,
# ahead of routing, and with ideal clocks before the tree.
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),final)
FLAT_CLOCKS ?= propagated
flat_netlist = $(if $(filter esq,$(1)),$(call level_results,esq)/6_final.v,$(BUILD)/views/$(1)/$(1).v)
flat_spef = $(if $(filter esq,$(1)),$(call level_results,esq)/6_final.spef,$(BUILD)/views/$(1)/$(1).spef)
flat_inputs = $(call level_stamp,esq,final) $(call level_stamp,esq_lane,views) $(call level_stamp,esq_egress,views)
else
FLAT_CLOCKS ?= $(if $(filter place,$(FLAT_STAGE)),ideal,propagated)
flat_netlist = $(FLAT_DIR)/$(FLAT_STAGE)/$(1).v
flat_spef = $(FLAT_DIR)/$(FLAT_STAGE)/$(1).spef
flat_inputs = $(foreach level,esq esq_lane esq_egress,$(call flat_netlist,$(level)) $(call flat_spef,$(level)))
endif

# instance and file pairs of the partitions, with one instance's file replaced: $(1) instance, $(2) file
flat_spefs_but = $(foreach pair,$(FLAT_PARTITIONS),$(word 1,$(subst =, ,$(pair))) \
  $(if $(filter $(1)=%,$(pair)),$(2),$(call flat_spef,$(word 2,$(subst =, ,$(pair))))))
flat_block_spefs = $(call flat_spefs_but,,)

# one session for each mode and corner: $(1) mode, $(2) corner, $(3) report, $(4) partition SPEFs
flat_timing = FLAT_TOP=esq FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_LIBS='$(call corner_libs,$(if $(filter slow,$(2)),SS,FF))' \
  FLAT_NETLISTS='$(foreach level,esq esq_lane esq_egress,$(call flat_netlist,$(level)))' \
  FLAT_TOP_SPEF=$(call flat_spef,esq) FLAT_BLOCK_SPEFS='$(4)' FLAT_SDC=constraints/esq.$(1).sdc \
  $(openroad_script) scripts/flat_timing.tcl

define flat_run
.PHONY: flat-timing-$(1)-$(2)
flat-timing: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $$(flat_inputs)
	mkdir -p $(FLAT_DIR)/$(FLAT_STAGE)/$(1)_$(2)
	$$(call flat_timing,$(1),$(2),$(FLAT_DIR)/$(FLAT_STAGE)/$(1)_$(2)/report.txt,$$(flat_block_spefs)) \
	  > $(FLAT_DIR)/$(FLAT_STAGE)/$(1)_$(2)/timing.log 2>&1 || { tail -n 20 $(FLAT_DIR)/$(FLAT_STAGE)/$(1)_$(2)/timing.log; exit 1; }
	@sed -n '/^## summary/,/^$$$$/p' $(FLAT_DIR)/$(FLAT_STAGE)/$(1)_$(2)/report.txt
	@tail -n 1 $(FLAT_DIR)/$(FLAT_STAGE)/$(1)_$(2)/report.txt | grep '^FLAT TIMING MET' \
	  || { tail -n 1 $(FLAT_DIR)/$(FLAT_STAGE)/$(1)_$(2)/report.txt; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# worst paths across the partitions' boundaries of every mode and corner, for the run record
FLAT_CROSSINGS := $(FLAT_DIR)/$(FLAT_STAGE)/crossings.txt
.PHONY: flat-crossings
flat-crossings: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
	for run in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))); do \
	  report=$(FLAT_DIR)/$(FLAT_STAGE)/$$run/report.txt; \
	  grep -q '^## worst crossing paths' $$report || { echo "$$report has no crossing paths"; exit 1; }; \
	  echo "$$run: $$(sed -n '/^## summary/{n;p;n;p}' $$report | tr '\n' ' ')"; \
	  for kind in max min; do \
	    sed -n '/^## worst crossing paths/,/^$$/p' $$report | awk -v kind=$$kind '$$2 == kind' | sort -k 3 -g | head -n 3; \
	  done; \
	  echo; \
	done > $(FLAT_CROSSINGS)
	cat $(FLAT_CROSSINGS)

# netlists and estimated parasitics ahead of routing; the top's need the partitions' placed views
define flat_estimated
$(FLAT_DIR)/$(FLAT_STAGE)/$(1).v: $(call level_stamp,$(1),$(FLAT_STAGE)) scripts/write_netlist.tcl
	mkdir -p $$(@D)
	$$(call write_netlist,$(call stage_database,$(1),$(FLAT_STAGE)),$$@,) > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }

$(FLAT_DIR)/$(FLAT_STAGE)/$(1).spef: $(call level_stamp,$(1),$(FLAT_STAGE)) scripts/estimate_spef.tcl
	mkdir -p $$(@D)
	SPEF_DB=$(call stage_database,$(1),$(FLAT_STAGE)) SPEF_OUT=$$@ SPEF_LIBS='$(call corner_libs,SS) $(2)' \
	  $(openroad_script) scripts/estimate_spef.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
endef
ifneq ($(FLAT_STAGE),final)
$(eval $(call flat_estimated,esq_lane))
$(eval $(call flat_estimated,esq_egress))
$(eval $(call flat_estimated,esq,$(foreach level,esq_lane esq_egress,$(BUILD)/views-place/$(level)/$(level)_slow.lib)))
endif

# The flat run must fail on a partition SPEF whose first net is renamed, on a path to no
# instance and on a missing file. Each case reads the slow corner's functional mode.
FLAT_CASE_DIR := $(FLAT_DIR)/$(FLAT_STAGE)/cases
flat_case = $(call flat_timing,func,slow,$(FLAT_CASE_DIR)/$(1).txt,$(2))

flat-timing-xfail: $(flat_inputs) tests/cases/flat_spef_net_renamed.sed
	mkdir -p $(FLAT_CASE_DIR)
	sed -f tests/cases/flat_spef_net_renamed.sed $(call flat_spef,esq_lane) > $(FLAT_CASE_DIR)/lane_renamed.spef
	@$(call expect_script_failure,$(call flat_case,renamed,$(call flat_spefs_but,u_lane2,$(FLAT_CASE_DIR)/lane_renamed.spef)),\
	  $(FLAT_CASE_DIR)/renamed.log,2,'FLAT TIMING ERROR: [0-9]* driven nets\? without parasitics')
	@$(call expect_script_failure,$(call flat_case,wrong_path,$(subst u_lane3 ,u_lane9 ,$(flat_block_spefs))),\
	  $(FLAT_CASE_DIR)/wrong_path.log,2,'FLAT TIMING ERROR: u_lane9 is not a partition instance of esq')
	@$(call expect_script_failure,$(call flat_case,missing,$(call flat_spefs_but,u_egress,$(FLAT_CASE_DIR)/missing.spef)),\
	  $(FLAT_CASE_DIR)/missing.log,2,'FLAT TIMING ERROR: cannot read .*missing.spef')

# scan shift
SCAN_DIR := $(BUILD)/scan_shift
# the database that the netlists come from: final, or cts or place ahead of routing
SCAN_STAGE ?= final
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = $(sort $(wildcard tb/models/*.v))
SCAN_BENCH := tests/scan_shift/scan_shift_tb.sv
scan_database = $(call stage_database,$(1),$(SCAN_STAGE))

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
SCAN_CASE_DIR := $(SCAN_DIR)/$(SCAN_STAGE)/cases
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
