BUILD ?= build

ifndef openroad_script
include tools/tools.mk
endif

PIN_DIR := $(BUILD)/pins
PIN_DOC_DIR := doc/pins
PIN_TABLE_DIR := $(PIN_DIR)/tables
pin_tech_lef := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
pin_def = $(BUILD)/flow/$(1)/results/asap7/$(1)/base/6_final.def

.PHONY: pin-orders doc-tables

# The rows, placements and wires are cut from the DEF, since only its pins are read and
# the technology LEF then suffices.
define pin_order
$(PIN_TABLE_DIR)/$(1).csv: $(BUILD)/flow/$(1)/stamps/final scripts/pin_order.tcl
	mkdir -p $(PIN_DIR) $(PIN_TABLE_DIR)
	awk '/^(COMPONENTS|NETS|SPECIALNETS) /{ skip = 1 } !skip && !/^ROW / { print } /^END (COMPONENTS|NETS|SPECIALNETS)/{ skip = 0 }' \
	  $(call pin_def,$(1)) > $(PIN_DIR)/$(1).def
	PINS_TECH_LEF=$(pin_tech_lef) PINS_DEF=$(PIN_DIR)/$(1).def PINS_OUT=$$@ \
	  PINS_SOURCE="the final DEF of $(1), $$(patsubst $(BUILD)/%,%,$(call pin_def,$(1))) (sha256 $$$$(sha256sum $(call pin_def,$(1)) | cut -c1-12))" \
	  $$(openroad_script) scripts/pin_order.tcl > $(PIN_DIR)/$(1).log 2>&1 || { tail -n 20 $(PIN_DIR)/$(1).log; exit 1; }
	tail -n 1 $(PIN_DIR)/$(1).log
pin-orders: $(PIN_TABLE_DIR)/$(1).csv
endef
$(foreach level,esq esq_lane esq_egress,$(eval $(call pin_order,$(level))))

# The tables are written into the build folder, so that a release run leaves the clone as it
# was, and doc-tables copies them into doc/, where they are committed.
doc-tables: pin-orders port-budgets
	mkdir -p $(PIN_DOC_DIR)
	cp $(foreach level,esq esq_lane esq_egress,$(PIN_TABLE_DIR)/$(level).csv) $(PIN_DOC_DIR)/
	cp $(BUDGET_DOC) doc/port_budgets.rst
	cp $(BUDGET_TABLE) doc/port_budgets.csv
