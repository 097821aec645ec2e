BUILD ?= build
PYTHON ?= python3

ifndef openroad_script
include tools/tools.mk
endif

BUDGET_DIR := $(BUILD)/budgets
BUDGET_MODES := func shift
BUDGET_CORNERS := slow fast
BUDGET_DOC := $(BUDGET_DIR)/port_budgets.rst
BUDGET_TABLE := $(BUDGET_DIR)/port_budgets.csv
budget_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
budget_stamp = $(BUILD)/flow/$(1)/stamps/$(2)
budget_cells = $(call corner_libs,$(if $(filter slow,$(1)),SS,FF))
budget_views = $(foreach level,esq_lane esq_egress,$(BUILD)/views/$(level)/$(level)_$(1).lib)

.PHONY: port-budgets budget-derive check-budgets check-budgets-xfail doc-tables

# mean register arrival and the constraints as held, from each partition's own routed database
define budget_partition
$(BUDGET_DIR)/$(1).$(2).$(3).txt: $(call budget_stamp,$(1),final) constraints/$(1).$(2).sdc scripts/clock_insertion.tcl
	mkdir -p $(BUDGET_DIR)
	grep -v '^set_driving_cell' constraints/$(1).$(2).sdc > $(BUDGET_DIR)/$(1).$(2).$(3).sdc
	INSERTION_DB=$(call budget_results,$(1))/6_final.odb INSERTION_SPEF=$(call budget_results,$(1))/6_final.spef \
	  INSERTION_LIBS='$$(call budget_cells,$(3))' INSERTION_SDC=$(BUDGET_DIR)/$(1).$(2).$(3).sdc \
	  INSERTION_OUT=$$@.new INSERTION_WRITTEN_SDC=$(BUDGET_DIR)/$(1).$(2).$(3).written.sdc \
	  $$(openroad_script) scripts/clock_insertion.tcl > $(BUDGET_DIR)/$(1).$(2).$(3).log 2>&1 \
	  || { tail -n 20 $(BUDGET_DIR)/$(1).$(2).$(3).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,esq_lane esq_egress,$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),\
  $(eval $(call budget_partition,$(level),$(mode),$(corner))))))

# arrivals and required times at the partitions' pins in the routed top
define budget_top
$(BUDGET_DIR)/esq.$(1).$(2).txt: $(call budget_stamp,esq,final) $(call budget_stamp,esq_lane,views) \
  $(call budget_stamp,esq_egress,views) constraints/esq.$(1).sdc scripts/port_budgets.tcl \
  $(BUDGET_DIR)/esq_lane.$(1).$(2).txt $(BUDGET_DIR)/esq_egress.$(1).$(2).txt
	BUDGET_DB=$(call budget_results,esq)/6_final.odb BUDGET_SPEF=$(call budget_results,esq)/6_final.spef \
	  BUDGET_LIBS='$$(call budget_cells,$(2)) $(call budget_views,$(2))' BUDGET_SDC=constraints/esq.$(1).sdc \
	  BUDGET_CORNER=$(2) BUDGET_INSERTIONS='$(BUDGET_DIR)/esq_lane.$(1).$(2).txt $(BUDGET_DIR)/esq_egress.$(1).$(2).txt' \
	  BUDGET_OUT=$$@.new $$(openroad_script) scripts/port_budgets.tcl > $(BUDGET_DIR)/esq.$(1).$(2).log 2>&1 \
	  || { tail -n 20 $(BUDGET_DIR)/esq.$(1).$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(eval $(call budget_top,$(mode),$(corner)))))

budget_sessions = $(foreach level,esq esq_lane esq_egress,$(foreach mode,$(BUDGET_MODES),\
  $(foreach corner,$(BUDGET_CORNERS),$(BUDGET_DIR)/$(level).$(mode).$(corner).txt)))

# The table is written into the build folder, so that a release run leaves the clone as it was.
# make doc-tables copies it into doc/, where it is committed.
port-budgets: $(BUDGET_TABLE)
$(BUDGET_DOC): $(BUDGET_TABLE)
$(BUDGET_TABLE): $(budget_sessions) scripts/port_budgets.py
	$(PYTHON) scripts/port_budgets.py write --dir $(BUDGET_DIR) --build $(BUILD) \
	  --layout $(call budget_results,esq)/6_final.odb --modes $(BUDGET_MODES) --rst $(BUDGET_DOC) --csv $(BUDGET_TABLE)

# Per-bit budgets from a routed build, written into the partitions' constraints, where they are
# committed. The partitions must then be closed again to them.
BUDGET_ORIGIN ?= the routed layouts in $(BUILD)
budget-derive: $(budget_sessions) scripts/port_budgets.py
	$(PYTHON) scripts/port_budgets.py derive --dir $(BUDGET_DIR) --constraints constraints \
	  --origin '$(BUDGET_ORIGIN)' --modes $(BUDGET_MODES) --log $(BUDGET_DIR)/derive.log

# The top's share of the budgets: the routed top timed in each mode and corner with budget views
# that keep no margin, in which every partition port asks for exactly its budget.
budget_timing_view = $(BUDGET_DIR)/views/$(1)_budget_$(2)_$(3).lib
define budget_timing_views
$(call budget_timing_view,$(1),$(2),$(3)): $(BUDGET_DIR)/$(1).$(2).$(3).txt $(call budget_stamp,$(1),views) scripts/budget_views.py
	mkdir -p $(BUDGET_DIR)/views
	$(PYTHON) scripts/budget_views.py --view $(BUILD)/views/$(1)/$(1)_$(3).lib --ports $(BUDGET_DIR)/$(1).$(2).$(3).txt \
	  --load $$(BUDGET_VIEW_LOAD) --margin 0 --out $$@.new
	mv $$@.new $$@
endef
$(foreach level,esq_lane esq_egress,$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),\
  $(eval $(call budget_timing_views,$(level),$(mode),$(corner))))))

define budget_timing
$(BUDGET_DIR)/esq.$(1).$(2).timing.txt: $(call budget_stamp,esq,final) constraints/esq.$(1).sdc scripts/budget_timing.tcl \
  $(foreach level,esq_lane esq_egress,$(call budget_timing_view,$(level),$(1),$(2)))
	BUDGET_DB=$(call budget_results,esq)/6_final.odb BUDGET_SPEF=$(call budget_results,esq)/6_final.spef \
	  BUDGET_LIBS='$$(call budget_cells,$(2)) $(foreach level,esq_lane esq_egress,$(call budget_timing_view,$(level),$(1),$(2)))' \
	  BUDGET_SDC=constraints/esq.$(1).sdc BUDGET_OUT=$$@.new $$(openroad_script) scripts/budget_timing.tcl \
	  > $(BUDGET_DIR)/esq.$(1).$(2).timing.log 2>&1 || { tail -n 20 $(BUDGET_DIR)/esq.$(1).$(2).timing.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(eval $(call budget_timing,$(mode),$(corner)))))
budget_timing_reports = $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(BUDGET_DIR)/esq.$(mode).$(corner).timing.txt))

budget_cases = $(foreach level,esq_lane esq_egress,$(foreach mode,$(BUDGET_MODES),\
  --case $(level) $(mode) $(BUDGET_DIR)/$(level).$(mode).slow.written.sdc $(BUDGET_DIR)/$(level).$(mode).slow.txt))

check-budgets: $(foreach level,esq_lane esq_egress,$(foreach mode,$(BUDGET_MODES),$(BUDGET_DIR)/$(level).$(mode).slow.txt)) \
  $(BUDGET_TABLE) $(budget_timing_reports) scripts/port_budgets.py
	$(PYTHON) scripts/port_budgets.py timing --report $(budget_timing_reports)

# The check must fail on an egress partition whose lane_in[0] takes at least 200 ps, whose
# out_data[3] keeps 250 ps and whose out_ready keeps 350 ps, and on a line that it cannot read,
# and the top's check on a partition pin that misses and on a report line that it cannot read.
BUDGET_CASE_DIR := $(BUDGET_DIR)/cases
budget_case = $(PYTHON) scripts/port_budgets.py check --table tests/cases/budget_table.csv \
  --case esq_egress func tests/cases/$(1).sdc tests/cases/budget_egress_ports.txt

check-budgets-xfail:
	mkdir -p $(BUDGET_CASE_DIR)
	$(call budget_case,budget_egress_agrees)
	@$(call expect_script_failure,$(call budget_case,budget_egress_disagrees),$(BUDGET_CASE_DIR)/disagrees.log,1,\
	  'lane_in\[0\] minimum input delay 200.0 ps is above the budget.s minimum 40.9 ps' \
	  'out_data\[3\] output delay 250.0 ps is below the budget.s maximum 407.8 ps' 'BUDGET CHECK FAIL: 3 bits')
	@$(call expect_script_failure,$(call budget_case,budget_egress_unreadable),$(BUDGET_CASE_DIR)/unreadable.log,2,\
	  'BUDGET CHECK ERROR: .*cannot read')
	$(PYTHON) scripts/port_budgets.py timing --report tests/cases/budget_timing_met.txt
	@$(call expect_script_failure,$(PYTHON) scripts/port_budgets.py timing --report tests/cases/budget_timing_met.txt \
	  tests/cases/budget_timing_miss.txt,$(BUDGET_CASE_DIR)/timing-miss.log,1,\
	  'u_egress/out_data.481. max slack -5.1 ps' 'BUDGET TIMING FAIL: 1 partition pins')
	@$(call expect_script_failure,$(PYTHON) scripts/port_budgets.py timing --report tests/cases/budget_timing_unreadable.txt,\
	  $(BUDGET_CASE_DIR)/timing-unreadable.log,2,'BUDGET CHECK ERROR: .*cannot read')
