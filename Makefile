SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
SEED ?= 1
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
BENCH_DIR := $(BUILD)/bench
VIEWS_DIR := $(BUILD)/views

PARTITIONS := esq_lane esq_egress
LEVELS := $(PARTITIONS) esq
MODES := func shift flow
STAGES := floorplan place cts route eco final
VIEW_CORNERS := slow typical fast
TOP_VIEWS ?= final

# sources
esq_lane_FILES ?= rtl/esq_lane.f
esq_egress_FILES ?= rtl/esq_egress.f
esq_FILES ?= rtl/esq.f $(esq_lane_FILES) $(esq_egress_FILES)
esq_BLACKBOXES := $(PARTITIONS)
$(foreach level,$(LEVELS),$(eval $(level)_CONFIG ?= flow/$(level)/config.mk))
esq_NETLISTS = $(foreach level,esq $(PARTITIONS),$(SYNTH_DIR)/$(level)/$(level).v)
esq_lane_NETLISTS = $(SYNTH_DIR)/esq_lane/esq_lane.v
esq_egress_NETLISTS = $(SYNTH_DIR)/esq_egress/esq_egress.v

# testbench
BENCH_TOP ?= esq_tb
BENCH_TESTS ?= workload reset_core reset_apb reset_both freeze apb framing rewrite policer copies checksum_overlap \
  encap freeze_config
BENCH_ARGS ?=
BENCH_TIMEOUT ?= 600
BENCH_MODELS = $(sort $(wildcard tb/models/*.v tb/models/*.sv))
BENCH_SOURCES ?= tb/esq_model.sv tb/esq_stimulus.sv tb/esq_tb.sv
BENCH_FILES = -f $(BUILD)/esq.f $(BENCH_MODELS) $(BENCH_SOURCES)

# libraries
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT := LVT RVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS := $(addprefix $(LIB_DIR)/,fakeram_256x128.lib fakeregfile_128x64.lib fakeram7_64x256.lib)

# DFFHQx4 is the only flop with a true output and it has no scan twin, so it is barred
# to keep every flop a DFFHQN that the scan step can swap for an SDFH.
# FAx1 is barred because synthesis strings it into ripple chains with slews above 200 ps,
# which cost the lane 17 ps and the egress 43 ps of estimated slack at synthesis.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF* DFFHQx4_ASAP7_75t_* FAx1_ASAP7_75t_*
# The layout keeps the platform's bar on *xp* cells, but the floorplan stage's
# setup repair runs before any stage applies the list, and the lane and the top
# leave it with *xp* cells. The lane's later repairs then take the HB1xp67 to
# HB4xp67 delay cells as well, for port buffers and most hold buffers. They are
# left so, because the closure runs were made with them, and with scattered
# SRAMs hold repair can run out of buffers without the delay cells.
FLOW_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7_75t_*

flow_results = $(FLOW_DIR)/$(1)/results/asap7/$(1)/base

include tools/tools.mk

-include $(wildcard scripts/*.mk)

.PHONY: all synth check-sdc early flow views lint bench model ci clean FORCE
all: synth

synth: $(addprefix synth-,$(LEVELS))
check-sdc: $(addprefix check-sdc-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
flow: $(addprefix final-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))

# continuous integration
CI_PENDING ?= signoff/pending
CI_LOG_DIR := $(BUILD)/ci
# The partitions route first, because the top is placed against their routed views. Checks
# joined by + run side by side, each with its log printed when the group ends: the three fast
# sign-off runs beside the partitions' placement, the partitions' early sign-off, their routing,
# the equivalence checks of the partitions and their bad cases beside the top's placement, and
# the top's equivalence check beside its bad case.
CI_CHECKS ?= lint check-sdc \
  $(subst $(space),+,$(addprefix signoff-fast-,$(LEVELS)) $(addprefix place-,$(PARTITIONS))) bench-poppy sram-reset-xfail \
  $(subst $(space),+,$(addprefix early-,$(PARTITIONS))) $(subst $(space),+,$(addprefix routed-,$(PARTITIONS))) \
  $(subst $(space),+,place-esq $(addprefix equivalence-,$(PARTITIONS)) $(addprefix equivalence-xfail-,$(PARTITIONS))) \
  early-esq $(addprefix check-floorplan-,$(LEVELS) bad) $(addprefix check-utilization-,$(LEVELS)) \
  routed-xfail check-budgets-xfail routed-esq equivalence-esq+equivalence-xfail-esq
space := $(subst ,, )

# A check that fails lets the run pass only while the pending list names it in a row of its own.
ci: check-tools
	@listed() { awk -v name="$$1" '$$1 == name { found = 1 } END { exit !found }' $(CI_PENDING) 2> /dev/null; }; \
	mkdir -p $(CI_LOG_DIR); \
	passed=0; failed=0; skipped=0; pending=""; \
	for group in $(CI_CHECKS); do \
	  start=$$(date +%s); checks=$${group//+/ }; pids=""; \
	  for check in $$checks; do \
	    $(MAKE) --no-print-directory $$check > $(CI_LOG_DIR)/$$check.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  set -- $$pids; \
	  for check in $$checks; do \
	    if wait $$1; then status=0; else status=1; fi; shift; \
	    cat $(CI_LOG_DIR)/$$check.log; \
	    if [ $$status -eq 0 ]; then \
	      passed=$$((passed + 1)); \
	      if listed $$check; then echo "ci: $$check passes, so its row in $(CI_PENDING) must go"; fi; \
	    elif listed $$check; then \
	      pending="$$pending $$check"; skipped=$$((skipped + 1)); \
	    else \
	      failed=$$((failed + 1)); echo "ci: $$check failed"; \
	    fi; \
	  done; \
	  echo "ci: $$checks took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$pending" ]; then echo "ci: failed but pending:$$pending"; fi; \
	echo "ci: $$passed passed, $$failed failed, $$skipped skipped"; \
	test $$failed -eq 0

# Sign-off: every level to GDS and its views, then the command at each level and the
# project's own scripts. The partitions are laid out side by side, and their sign-off runs go
# beside the top's layout; the top's run, which needs most of the memory, comes alone after
# them. SIGNOFF_ARGS_LEVEL adds options for one level. The command takes --release only in a
# run without --record, so the release bars need a run of their own. Every step runs, and a
# failure of any fails the target.
SIGNOFF_SCRIPTS ?= checks checks-xfail routed-xfail signoff-scripts signoff-scripts-xfail check-budgets check-budgets-xfail
SIGNOFF_ARGS ?=
SIGNOFF_PARTITION_JOBS ?= 5
SIGNOFF_TOP_JOBS ?= 10
.PHONY: signoff
signoff: check-tools
	@status=0; \
	$(MAKE) --no-print-directory -j $(words $(PARTITIONS)) $(foreach level,$(PARTITIONS),final-$(level) views-$(level)) \
	  || status=1; \
	pids=""; \
	$(MAKE) --no-print-directory final-esq & pids="$$pids $$!"; \
	$(foreach level,$(PARTITIONS),signoff run signoff/$(level).toml -j $(SIGNOFF_PARTITION_JOBS) \
	  $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_$(level)) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	signoff run signoff/esq.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_esq) || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || { status=1; echo "signoff: $$script failed"; }; \
	done; \
	exit $$status

# A stamp is rewritten only when its content changes, so that its date follows the content.
define write_stamp
mkdir -p $(dir $(1)); { $(2); } > $(1).new.$$$$; \
if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else $(3) mv -f $(1).new.$$$$ $(1); fi
endef

list_sources = grep -h -v -e '^\s*\#' -e '^\s*$$' $(1)

# synthesis
define synth_level
.PHONY: synth-$(1)
synth-$(1): $(SYNTH_DIR)/$(1)/$(1).v

$(SYNTH_DIR)/$(1)/inputs.sha: FORCE
	@$$(call write_stamp,$$@,sha256sum $($(1)_FILES) $$$$($$(call list_sources,$($(1)_FILES))) \
	  constraints/$(1).func.sdc tools/synth.tcl /opt/signoff/sdc.tcl; \
	  echo $(SYNTH_LIBS) $(MACRO_LIBS) '$(SYNTH_DONT_USE)' $($(1)_BLACKBOXES) $(SYNTH_EFFORT); $(GATESYN) --version)

$(SYNTH_DIR)/$(1)/$(1).v: $(SYNTH_DIR)/$(1)/inputs.sha
	@echo "synthesis of $(1), log in $(SYNTH_DIR)/$(1)/$(1).log"
	@$$(call synth_command,$(1),$(SYNTH_DIR)/$(1)) > $(SYNTH_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/$(1)/$(1).log; exit 1; }
	@grep -h -e FLOW-040 $(SYNTH_DIR)/$(1)/$(1).log
	@cat $(SYNTH_DIR)/$(1)/$(1).counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# constraints against the synthesized netlist
define sdc_check
.PHONY: check-sdc-$(1)-$(2)
check-sdc-$(1)-$(2): $($(1)_NETLISTS) $(if $(filter flow,$(2)),$(FLOW_DIR)/$(1)/$(1).flow.sdc)
	@$$(call sdc_check_command,$(1),$$(filter %.v,$$^),$(if $(filter flow,$(2)),$(FLOW_DIR)/$(1)/$(1).flow.sdc,constraints/$(1).$(2).sdc)) \
	  > $(SYNTH_DIR)/$(1)/$(1).$(2).sdc.log 2>&1 || { cat $(SYNTH_DIR)/$(1)/$(1).$(2).sdc.log; exit 1; }
	@tail -n 1 $(SYNTH_DIR)/$(1)/$(1).$(2).sdc.log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call sdc_check,$(level),$(mode)))))
$(foreach level,$(LEVELS),$(eval .PHONY: check-sdc-$(level))\
  $(eval check-sdc-$(level): $(addprefix check-sdc-$(level)-,$(MODES))))

# sign-off of the constraints and taps on the placed design
define early_level
.PHONY: early-$(1)
early-$(1): $(FLOW_DIR)/$(1)/stamps/place
	signoff run signoff/$(1).toml --early $(call flow_results,$(1))/3_place.def $(if $(filter esq,$(1)),-D views=$$(notdir $$(top_views_dir)))
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

# sign-off of the sources, the testbench and the lock, each level in a folder of its own
SIGNOFF_FAST ?= lock,design,bench,mutants,coverage
define signoff_fast
.PHONY: signoff-fast-$(1)
signoff-fast-$(1):
	signoff run signoff/$(1).toml --only $(SIGNOFF_FAST) --out $(BUILD)/signoff/$(1).fast
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_fast,$(level))))

# a partition's timing view at one corner: $(1) level, $(2) corner, $(3) database stem
view_command = $(call flow_command,$(1)) CORNERS=$(2) VIEWS_SOURCE=$(3) RUN_SCRIPT=$(abspath flow/common/views.tcl) \
  RUN_LOG_NAME_STEM=$(3)_$(2) run

# layout, one stamp for each stage
define flow_level
# the functional constraints, then the flow's own changes
$(FLOW_DIR)/$(1)/$(1).flow.sdc: constraints/$(1).func.sdc flow/$(1)/flow.sdc
	mkdir -p $$(@D)
	{ cat constraints/$(1).func.sdc; echo; cat flow/$(1)/flow.sdc; } > $$@

$(FLOW_DIR)/$(1)/inputs.sha: $(SYNTH_DIR)/$(1)/$(1).v $(FLOW_DIR)/$(1)/$(1).flow.sdc $(2) FORCE
	@$$(call write_stamp,$$@,sha256sum $(SYNTH_DIR)/$(1)/$(1).v $(FLOW_DIR)/$(1)/$(1).flow.sdc $($(1)_CONFIG) $(3) \
	  $$$$(find flow -type f $(foreach other,$(filter-out $(1),$(LEVELS)),-not -path 'flow/$(other)/*') | sort); \
	  echo '$(FLOW_DONT_USE)'; $(LAYPNR) -version,rm -rf $(FLOW_DIR)/$(1)/results $(FLOW_DIR)/$(1)/logs \
	  $(FLOW_DIR)/$(1)/reports $(FLOW_DIR)/$(1)/objects $(FLOW_DIR)/$(1)/stamps;)

$(FLOW_DIR)/$(1)/stamps/floorplan: $(FLOW_DIR)/$(1)/inputs.sha
	mkdir -p $$(@D) $(call flow_results,$(1))
	cp $(SYNTH_DIR)/$(1)/$(1).v $(call flow_results,$(1))/1_2_yosys.v
	cp $(FLOW_DIR)/$(1)/$(1).flow.sdc $(call flow_results,$(1))/1_2_yosys.sdc
	$$(call flow_command,$(1)) do-1_synth do-floorplan
	touch $$@

$(FLOW_DIR)/$(1)/stamps/place: $(FLOW_DIR)/$(1)/stamps/floorplan
	$$(call flow_command,$(1)) do-place
	touch $$@

$(FLOW_DIR)/$(1)/stamps/cts: $(FLOW_DIR)/$(1)/stamps/place
	$$(call flow_command,$(1)) do-cts
	touch $$@

$(FLOW_DIR)/$(1)/stamps/route: $(FLOW_DIR)/$(1)/stamps/cts
	$$(call flow_command,$(1)) do-route
	touch $$@

# The last timing misses of the routed layout are mended in place, and the ECO's
# database replaces 5_route.odb, which the final stage reads.
$(FLOW_DIR)/$(1)/stamps/eco: $(FLOW_DIR)/$(1)/stamps/route
	rm -f $(call flow_results,$(1))/5_4_eco.odb
	$$(call flow_command,$(1)) RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run
	cp $(call flow_results,$(1))/5_4_eco.odb $(call flow_results,$(1))/5_route.odb
	touch $$@

# the final report's metrics give the routed slack that CI reads
$(FLOW_DIR)/$(1)/stamps/final: $(FLOW_DIR)/$(1)/stamps/eco
	$$(call flow_command,$(1)) SKIP_REPORT_METRICS=0 do-finish do-gds
	touch $$@

# Each corner's view is written in a session of its own, from an SDC without the driving cells,
# because a session with several corners gives the fast view slow clock-to-output times.
$(FLOW_DIR)/$(1)/stamps/views: $(FLOW_DIR)/$(1)/stamps/final
	cp $(call flow_results,$(1))/6_final.odb $(call flow_results,$(1))/6_views.odb
	cp $(call flow_results,$(1))/6_final.spef $(call flow_results,$(1))/6_views.spef
	grep -v '^set_driving_cell' $(call flow_results,$(1))/6_final.sdc > $(call flow_results,$(1))/6_views.sdc
	mkdir -p $(VIEWS_DIR)/$(1)
	$$(foreach corner,$(VIEW_CORNERS),$$(call view_command,$(1),$$(corner),6_views) \
	  && mv $(call flow_results,$(1))/$(1)_$$(corner).lib $(VIEWS_DIR)/$(1)/ && ) true
	cp $(call flow_results,$(1))/$(1).lef $(VIEWS_DIR)/$(1)/$(1).lef
	cp $(call flow_results,$(1))/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(call flow_results,$(1))/6_final.v $(VIEWS_DIR)/$(1)/$(1).v
	cp $(call flow_results,$(1))/6_final.spef $(VIEWS_DIR)/$(1)/$(1).spef
	cp $(call flow_results,$(1))/6_final.sdc $(VIEWS_DIR)/$(1)/$(1).sdc
	touch $$@

$(foreach stage,$(STAGES) views,$(eval .PHONY: $(stage)-$(1))\
  $(eval $(stage)-$(1): $(FLOW_DIR)/$(1)/stamps/$(stage)))

.PHONY: clean-flow-$(1)
clean-flow-$(1):
	rm -rf $(FLOW_DIR)/$(1)
endef
$(foreach level,$(PARTITIONS),$(eval $(call flow_level,$(level))))

# The top's flow times each partition with a budget view: its own view with every port's arcs
# moved by that port's slack in the partition's routed database, so that each port asks for
# exactly its budget and the top closes to its own share. Sign-off and flat timing read the
# views themselves.
BUDGET_VIEW_CORNERS := slow fast
# the output load of the partitions' constraints (fF)
BUDGET_VIEW_LOAD := 10
# The budget check counts from the midpoint of a clock pin's early and late arrival,
# while the top's timing credits the clock path that launch and capture share, so a
# routed top that met the budget views by 7.8 ps still missed one bit's budget by
# 0.6 ps. The views keep 5 ps of setup inside each budget for that.
BUDGET_VIEW_MARGIN := 5
define budget_view
$(VIEWS_DIR)/$(1)/$(1)_budget_$(2).lib: $(FLOW_DIR)/$(1)/stamps/views $(BUDGET_DIR)/$(1).func.$(2).txt scripts/budget_views.py
	$(PYTHON) scripts/budget_views.py --view $(VIEWS_DIR)/$(1)/$(1)_$(2).lib --ports $(BUDGET_DIR)/$(1).func.$(2).txt \
	  --load $(BUDGET_VIEW_LOAD) --margin $(BUDGET_VIEW_MARGIN) --out $$@.new
	mv $$@.new $$@
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(BUDGET_VIEW_CORNERS),$(eval $(call budget_view,$(level),$(corner)))))

# The top takes the routed partitions' views. TOP_VIEWS = place takes views of the
# placed partitions instead, which lets the top be placed before the partitions route.
PLACE_VIEWS_DIR := $(BUILD)/views-place
define place_views
$(FLOW_DIR)/$(1)/stamps/placeviews: $(FLOW_DIR)/$(1)/stamps/place
	mkdir -p $(PLACE_VIEWS_DIR)/$(1)
	grep -v '^set_driving_cell' $(call flow_results,$(1))/3_place.sdc > $(call flow_results,$(1))/3_views.sdc
	cp $(call flow_results,$(1))/3_place.odb $(call flow_results,$(1))/3_views.odb
	$$(foreach corner,$(VIEW_CORNERS),$$(call view_command,$(1),$$(corner),3_views) \
	  && mv $(call flow_results,$(1))/$(1)_$$(corner).lib $(PLACE_VIEWS_DIR)/$(1)/ && ) true
	cp $(call flow_results,$(1))/$(1).lef $(PLACE_VIEWS_DIR)/$(1)/$(1).lef
	touch $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call place_views,$(level))))
top_views_dir = $(if $(filter final,$(TOP_VIEWS)),$(VIEWS_DIR),$(PLACE_VIEWS_DIR))
top_views_stamp = $(if $(filter final,$(TOP_VIEWS)),views,placeviews)
export PARTITION_VIEWS := $(abspath $(top_views_dir))
block_views = $(addprefix $(top_views_dir)/$(1)/$(1),.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  $(if $(filter final,$(TOP_VIEWS)),$(foreach corner,$(BUDGET_VIEW_CORNERS),_budget_$(corner).lib)))
export PARTITION_BUDGET_VIEWS := $(if $(filter final,$(TOP_VIEWS)),1,0)
top_budget_views = $(if $(filter final,$(TOP_VIEWS)),\
  $(foreach level,$(PARTITIONS),$(foreach corner,$(BUDGET_VIEW_CORNERS),$(VIEWS_DIR)/$(level)/$(level)_budget_$(corner).lib)))
$(eval $(call flow_level,esq,$(foreach level,$(PARTITIONS),$(FLOW_DIR)/$(level)/stamps/$(top_views_stamp)) $(top_budget_views),\
  $(foreach level,$(PARTITIONS),$(call block_views,$(level)))))

# lint and testbench
$(BUILD)/esq.f: $(esq_FILES)
	$(call list_sources,$^) | awk '!seen[$$0]++' > $@

# The cell and macro models only stand in for the library, so lint skips them.
$(BUILD)/lint.vlt: Makefile
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' 'lint_off -file "tb/models/*"' 'lint_off -rule COMBDLY -file "tb/models/*"' > $@

lint: $(BUILD)/esq.f $(BUILD)/lint.vlt
	verilator --lint-only -Wall --top-module esq $(BUILD)/lint.vlt -f $(BUILD)/esq.f $(BENCH_MODELS)

bench: bench-verilator bench-poppy

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL. Lines that
# begin with a dash are the simulator's own report after $$finish.
define bench_runs
passed=0; failed=0; \
for test in $(BENCH_TESTS); do \
  log=$(BENCH_DIR)/$(1)/$$test.log; \
  if timeout $(BENCH_TIMEOUT) $(2) +test=$$test +seed=$(SEED) $(BENCH_ARGS) > $$log 2>&1 \
    && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
    passed=$$((passed + 1)); \
  else \
    failed=$$((failed + 1)); echo "$(1) $$test failed, log in $$log"; \
  fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: bench-verilator bench-poppy
# The testbench's initial block becomes one C++ function of some 300,000 lines, which took
# over an hour to compile at the default -Os and under five minutes at -O0.
bench-verilator: $(BUILD)/esq.f
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(THREADS) -MAKEFLAGS OPT_FAST=-O0 \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	  -o $(BENCH_TOP) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }
	@$(call bench_runs,verilator,$(BENCH_DIR)/verilator/$(BENCH_TOP))

bench-poppy: $(BUILD)/esq.f
	mkdir -p $(BENCH_DIR)/poppy
	@$(call bench_runs,poppy,$(poppy_command))

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"
	@exit 1
endif

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BENCH_DIR) $(VIEWS_DIR) $(BUILD)/esq.f

FORCE:
