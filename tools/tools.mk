GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck
SYNTH_EFFORT ?= high

# synthesis of one level: $(1) level, $(2) output folder
define synth_command
SYNTH_TOP=$(1) \
SYNTH_OUT=$(2) \
SYNTH_THREADS=$(THREADS) \
SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_FILE_LISTS='$($(1)_FILES)' \
SYNTH_SDC=constraints/$(1).func.sdc \
SYNTH_LIBS='$(SYNTH_LIBS)' \
SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
$(GATESYN) --run-record $(2)/$(1).run.json tools/synth.tcl
endef

# constraint check against a netlist: $(1) top, $(2) netlists, $(3) sdc
define sdc_check_command
CHECK_LIBS='$(SYNTH_LIBS) $(MACRO_LIBS)' \
CHECK_NETLISTS='$(2)' \
CHECK_TOP=$(1) \
CHECK_SDC=$(3) \
$(LAYPNR) -threads $(THREADS) -exit constraints/check_sdc.tcl
endef

# the layout flow of one level: $(1) level, then make targets
# -j1 keeps the stages of one level in order when the levels run side by side
# under make -j, which had started a floorplan before its synthesis database existed
define flow_command
$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_DIR)/$(1)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(1)/$(1).v) \
  SDC_FILE=$(abspath $(FLOW_DIR)/$(1)/$(1).flow.sdc) \
  FLOW_SDC_FILE=$(abspath $(FLOW_DIR)/$(1)/$(1).flow.sdc) \
  NUM_CORES=$(THREADS) \
  CORNERS='slow fast' \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(SLOW_BLOCK_LIBS)' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(FAST_BLOCK_LIBS)' \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(TYPICAL_BLOCK_LIBS)' \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(abspath $(call flow_results,$(1)))/1_2_yosys.v \
  -o $(abspath $(call flow_results,$(1)))/1_2_yosys.sdc
endef

# simulation of the testbench, one run for each set of plusargs that follows
poppy_command = $(POPPY) sim --threads $(THREADS) --seed $(SEED) --cache $(BENCH_DIR)/poppy/cache --top $(BENCH_TOP) $(BENCH_FILES)

# every tool that the build names, and its version
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(POPPY) $(EQCHECK); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@test -n "$(LAYPNR)" || { echo "missing tool: laypnr"; exit 1; }
	@$(GATESYN) --version 2>&1 | head -n 1
	@$(LAYPNR) -version 2>&1 | head -n 1
	@$(POPPY) --version 2>&1 | head -n 1
	@$(EQCHECK) --version 2>&1 | head -n 1

# the project's own OpenROAD scripts, flat timing and netlists among them
openroad_script = $(LAYPNR) -threads $(THREADS) -exit

# scan shift simulation of the file list in a work folder: $(1) folder
scan_shift_simulator = $(POPPY) sim --threads $(THREADS) --seed $(SEED) --cache $(1)/cache --top scan_shift_tb -nospecify -f $(1)/files.f

# equivalence of a level's netlist with its RTL, guided by the stages of its synthesis:
# $(1) level, $(2) netlist, $(3) work folder, $(4) clocks, $(5) inputs held as PORT=VALUE,
# $(6) outputs that only layout adds, $(7) libraries, $(8) wall-clock budget in seconds
define equivalence_command
GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/equivalence.py --top $(1) --netlist $(2) --work $(3) \
  --stages $(SYNTH_DIR)/$(1)/stages $(addprefix --file-list ,$($(1)_FILES)) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
  $(addprefix --clock ,$(4)) $(addprefix --hold ,$(5)) $(addprefix --remove-port ,$(6)) $(addprefix --lib ,$(7)) \
  --wall $(8) --threads $(THREADS)
endef
