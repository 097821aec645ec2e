SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build
SEED ?= 1
CHECK_THREADS ?= 4
CHECKS_DIR := $(BUILD)/checks
PYTHON ?= python3

ifndef poppy_command
include tools/tools.mk
endif

# sources
CHECK_FILE_LISTS := rtl/esq.f rtl/esq_lane.f rtl/esq_egress.f
CHECK_RTL := $(shell grep -h -v -e '^\s*\#' -e '^\s*$$' $(CHECK_FILE_LISTS) | awk '!seen[$$0]++')
CHECK_MODELS = $(sort $(wildcard tb/models/*.v tb/models/*.sv))
WORKLOAD_SOURCES ?= tb/esq_model.sv tb/esq_stimulus.sv tb/esq_tb.sv

# the top-level testbench's main process becomes one coroutine of some 300,000 lines of C++, which
# gcc at -Os had not compiled after 40 minutes. at -O0 it builds in under a minute.
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(CHECK_THREADS) -MAKEFLAGS OPT_FAST=-O0

.PHONY: checks checks-xfail bank-latency bank-latency-poppy four-state latency-report slvt-share \
  bank-latency-xfail four-state-xfail sram-reset-xfail latency-report-xfail slvt-share-xfail
checks: bank-latency bank-latency-poppy four-state latency-report slvt-share
checks-xfail: bank-latency-xfail four-state-xfail sram-reset-xfail latency-report-xfail slvt-share-xfail

$(CHECKS_DIR)/esq.f: $(CHECK_FILE_LISTS)
	mkdir -p $(@D)
	printf '%s\n' $(CHECK_RTL) > $@

# a copy of the RTL with a case's patch applied: $(1) case name, $(2) patch
define patched_rtl
$(CHECKS_DIR)/cases/$(1)/esq.f: $(CHECK_RTL) $(CHECK_FILE_LISTS) $(2)
	rm -rf $(CHECKS_DIR)/cases/$(1)
	mkdir -p $(CHECKS_DIR)/cases/$(1)
	cp -r rtl $(CHECKS_DIR)/cases/$(1)/rtl
	patch -s -p1 -d $(CHECKS_DIR)/cases/$(1) < $(2)
	printf '$(CHECKS_DIR)/cases/$(1)/%s\n' $(CHECK_RTL) > $$@
endef
$(eval $(call patched_rtl,bank_latency,tests/cases/bank_latency_extra_register.patch))
$(eval $(call patched_rtl,four_state,tests/cases/four_state_lane_valid_reset.patch))
$(eval $(call patched_rtl,sram_reset,tests/cases/sram_enable_in_reset.patch))

# a run that must fail: $(1) command, $(2) log, $(3) pattern that must appear, $(4) pattern that must not
define expect_failure
status=0; $(1) > $(2) 2>&1 || status=$$?; \
if [ $$status -eq 1 ] && grep -q -e '$(3)' $(2) && ! grep -q -e '$(4)' $(2); then \
  echo "$@: failed as expected, log in $(2)"; \
else \
  echo "$@: expected exit status 1 with '$(3)', got $$status, log in $(2)"; exit 1; \
fi
endef

# bank-access latency
BANK_BENCH := tests/bank_latency/bank_latency_tb.sv
BANK_DIR := $(CHECKS_DIR)/bank_latency

$(BANK_DIR)/verilator/bank_latency_tb: $(CHECKS_DIR)/esq.f $(CHECK_RTL) $(CHECK_MODELS) $(BANK_BENCH)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bank_latency_tb -Mdir $(@D) -o $(@F) -f $< $(CHECK_MODELS) \
	  $(BANK_BENCH) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bank-latency: $(BANK_DIR)/verilator/bank_latency_tb
	$(PYTHON) tests/bank_latency/run.py --simulator Verilator --log $(BANK_DIR)/verilator/run.log \
	  --report $(BANK_DIR)/verilator/report.rst -- $<

bank-latency-poppy: THREADS = $(CHECK_THREADS)
bank-latency-poppy: BENCH_DIR = $(BANK_DIR)
bank-latency-poppy: BENCH_TOP = bank_latency_tb
bank-latency-poppy: BENCH_FILES = -f $(CHECKS_DIR)/esq.f $(CHECK_MODELS) $(BANK_BENCH)
bank-latency-poppy: BENCH_ARGS =
bank-latency-poppy: $(CHECKS_DIR)/esq.f
	mkdir -p $(BANK_DIR)/poppy
	$(PYTHON) tests/bank_latency/run.py --simulator "the four-state simulator" --log $(BANK_DIR)/poppy/run.log \
	  --report $(BANK_DIR)/poppy/report.rst -- $(poppy_command)

$(CHECKS_DIR)/cases/bank_latency/bank_latency_tb: $(CHECKS_DIR)/cases/bank_latency/esq.f $(CHECK_MODELS) $(BANK_BENCH)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bank_latency_tb -Mdir $(@D)/verilator -o ../$(@F) -f $< \
	  $(CHECK_MODELS) $(BANK_BENCH) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

BANK_CASE = $(CHECKS_DIR)/cases/bank_latency
BANK_CASE_RUN = $(PYTHON) tests/bank_latency/run.py --simulator Verilator --log $(BANK_CASE)/run.log \
  --report $(BANK_CASE)/report.rst -- $<

bank-latency-xfail: $(CHECKS_DIR)/cases/bank_latency/bank_latency_tb
	@$(call expect_failure,$(BANK_CASE_RUN),$(BANK_CASE)/check.log,context plane: latencies not equal,FAIL: the simulator\|did not reach)

# four-state reset
FOUR_STATE_BENCH := tests/four_state/four_state_tb.sv
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state

four-state: THREADS = $(CHECK_THREADS)
four-state: BENCH_DIR = $(FOUR_STATE_DIR)
four-state: BENCH_TOP = four_state_tb
four-state: BENCH_FILES = -f $(CHECKS_DIR)/esq.f $(CHECK_MODELS) $(FOUR_STATE_BENCH)
four-state: BENCH_ARGS =
four-state: $(CHECKS_DIR)/esq.f
	mkdir -p $(FOUR_STATE_DIR)
	$(PYTHON) tests/four_state/run.py --log $(FOUR_STATE_DIR)/run.log --report $(FOUR_STATE_DIR)/report.rst -- \
	  $(poppy_command)

four-state-xfail: THREADS = $(CHECK_THREADS)
four-state-xfail: BENCH_DIR = $(CHECKS_DIR)/cases/four_state
four-state-xfail: BENCH_TOP = four_state_tb
four-state-xfail: BENCH_FILES = -f $(CHECKS_DIR)/cases/four_state/esq.f $(CHECK_MODELS) $(FOUR_STATE_BENCH)
four-state-xfail: BENCH_ARGS =
FOUR_STATE_CASE = $(CHECKS_DIR)/cases/four_state
FOUR_STATE_CASE_RUN = $(PYTHON) tests/four_state/run.py --log $(FOUR_STATE_CASE)/run.log \
  --report $(FOUR_STATE_CASE)/report.rst -- $(poppy_command)

four-state-xfail: $(CHECKS_DIR)/cases/four_state/esq.f
	@$(call expect_failure,$(FOUR_STATE_CASE_RUN),$(FOUR_STATE_CASE)/check.log,u_lane[0-3].lo_out valid unknown,did not reach)

# SRAM enables in reset
# The case enables a memory of each wrapper in every reset cycle, and the wrappers' assertions
# must name one of each in the shortest run of the testbench.
SRAM_CASE := $(CHECKS_DIR)/cases/sram_reset

sram-reset-xfail: THREADS = $(CHECK_THREADS)
sram-reset-xfail: BENCH_DIR = $(SRAM_CASE)
sram-reset-xfail: BENCH_TOP = esq_tb
sram-reset-xfail: BENCH_FILES = -f $(SRAM_CASE)/esq.f $(CHECK_MODELS) $(WORKLOAD_SOURCES)
sram-reset-xfail: $(SRAM_CASE)/esq.f
	@$(call expect_script_failure,$(poppy_command) +test=framing +seed=7,$(SRAM_CASE)/framing.log,1,\
	  'u_lane0\.u_bank\.u_policer\.g_memory.0.\.u_bucket\.idle_in_reset' \
	  'u_lane0\.u_bank\.u_context\.g_pair.0.\.u_low\.idle_in_reset' \
	  'u_lane0\.u_staging\.u_ring_a\.idle_in_reset' \
	  'u_egress\.u_templates\.g_pair.0.\.u_low\.idle_in_reset')

# end-to-end latency from the testbench's workload run
WORKLOAD_DIR := $(CHECKS_DIR)/workload

$(WORKLOAD_DIR)/esq_tb: $(CHECKS_DIR)/esq.f $(CHECK_RTL) $(CHECK_MODELS) $(WORKLOAD_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module esq_tb -Mdir $(@D) -o $(@F) -f $< $(CHECK_MODELS) \
	  $(WORKLOAD_SOURCES) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

latency-report: $(WORKLOAD_DIR)/esq_tb
	$(PYTHON) scripts/latency_report.py --binary $< --seed $(SEED) --log $(WORKLOAD_DIR)/workload.log \
	  --report $(WORKLOAD_DIR)/report.rst

# each saved log is read by the report as the log of a run
latency_case = $(PYTHON) scripts/latency_report.py --log tests/cases/workload_$(1).log --report $(CHECKS_DIR)/cases/$(1).rst

latency-report-xfail:
	mkdir -p $(CHECKS_DIR)/cases
	@$(call expect_failure,$(call latency_case,latency_varies),$(CHECKS_DIR)/cases/latency_varies.log,latency varies from 35 to 41 cycles,not parsed)
	@$(call expect_failure,$(call latency_case,figures_missing),$(CHECKS_DIR)/cases/figures_missing.log,no FIGURE egress_mpps line,latency varies)

# share of SLVT cells in the routed layout of every level
SLVT_FILES ?= $(foreach level,esq_lane esq_egress esq,$(BUILD)/flow/$(level)/results/asap7/$(level)/base/6_final.def)

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(SLVT_FILES)

slvt-share-xfail:
	mkdir -p $(CHECKS_DIR)/cases
	@$(call expect_failure,$(PYTHON) scripts/slvt_share.py tests/cases/slvt_over_quarter.v,$(CHECKS_DIR)/cases/slvt_share.log,SLVT is 33.33% of 9 cells,SLVT SHARE PASS)
