BUILD ?= build
PYTHON ?= python3

ifndef openroad_script
include tools/tools.mk
endif

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := esq_lane esq_egress esq
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# one SPEF for each process corner of the platform's extraction rules
HANDOFF_RC_CORNERS := $(shell n=$$(grep -c '^DensityModel' $(HANDOFF_RC_RULES) 2> /dev/null || echo 0); seq 0 $$((n - 1)))
handoff_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
handoff_stamp = $(BUILD)/flow/$(1)/stamps/$(2)
handoff_slow_libs = $(call corner_libs,SS) $(if $(filter esq,$(1)),$(foreach level,esq_lane esq_egress,$(BUILD)/views/$(level)/$(level)_slow.lib))
handoff_inputs = $(call handoff_stamp,$(1),final) $(if $(filter esq,$(1)),$(foreach level,esq_lane esq_egress,$(call handoff_stamp,$(level),views)),$(call handoff_stamp,$(1),views))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt

define handoff_level
# extracted parasitics, each corner of the rules in a session of its own
$(foreach corner,$(HANDOFF_RC_CORNERS),$(HANDOFF_DIR)/$(1)/$(1).rc$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1).rc%.spef: \
  $(call handoff_stamp,$(1),final) scripts/handoff_spef.tcl
	mkdir -p $$(@D)
	HANDOFF_DB=$(call handoff_results,$(1))/6_final.odb HANDOFF_RC_CORNER=$$* HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  HANDOFF_SPEF_OUT=$$@.new $$(openroad_script) scripts/handoff_spef.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	mv $$@.new $$@

# constraints of each mode, written back from the final database so that they stand alone
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1).%.sdc: \
  $(call handoff_inputs,$(1)) constraints/$(1).%.sdc scripts/handoff_sdc.tcl
	mkdir -p $$(@D)
	HANDOFF_LIBS='$$(call handoff_slow_libs,$(1))' HANDOFF_DB=$(call handoff_results,$(1))/6_final.odb \
	  HANDOFF_SPEF=$(call handoff_results,$(1))/6_final.spef HANDOFF_SDC_IN=constraints/$(1).$$*.sdc \
	  HANDOFF_SDC_OUT=$$@.new $$(openroad_script) scripts/handoff_sdc.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	if grep -n -E '^\s*source\b|/opt/' $$@.new; then echo "$$@ does not stand alone"; exit 1; fi
	mv $$@.new $$@

HANDOFF_FILES += $(foreach corner,$(HANDOFF_RC_CORNERS),$(HANDOFF_DIR)/$(1)/$(1).rc$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc) \
  $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# the partitions' views as the views rule wrote them
define handoff_partition
$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)): \
  $(HANDOFF_DIR)/$(1)/$(1)%: $(call handoff_stamp,$(1),views)
	mkdir -p $$(@D)
	cp $(BUILD)/views/$(1)/$(1)$$* $$@
endef
$(foreach level,esq_lane esq_egress,$(eval $(call handoff_partition,$(level))))

# The top's timing views and LEF are written as the partitions' are, a corner a session,
# from constraints without the driving cells, as the partitions' do.
$(HANDOFF_DIR)/esq/stamps/views: $(call handoff_inputs,esq)
	mkdir -p $(@D)
	cp $(call handoff_results,esq)/6_final.odb $(call handoff_results,esq)/6_handoff.odb
	cp $(call handoff_results,esq)/6_final.spef $(call handoff_results,esq)/6_handoff.spef
	grep -v '^set_driving_cell' $(call handoff_results,esq)/6_final.sdc > $(call handoff_results,esq)/6_handoff.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call view_command,esq,$(corner),6_handoff) \
	  && mv $(call handoff_results,esq)/esq_$(corner).lib $(HANDOFF_DIR)/esq/ && ) true
	mv $(call handoff_results,esq)/esq.lef $(HANDOFF_DIR)/esq/esq.lef
	touch $@

$(addprefix $(HANDOFF_DIR)/esq/esq,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)): $(HANDOFF_DIR)/esq/stamps/views
	test -f $@

# the flow's GDS of the top already holds the partitions' GDS
$(HANDOFF_DIR)/esq/esq.gds: $(call handoff_stamp,esq,final)
	mkdir -p $(@D)
	cp $(call handoff_results,esq)/6_final.gds $@

$(HANDOFF_DIR)/esq/esq.v: $(call handoff_stamp,esq,final)
	mkdir -p $(@D)
	cp $(call handoff_results,esq)/6_final.v $@

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) FORCE
	{ echo "commit $$(git rev-parse HEAD) ($$(git describe --always --dirty))"; \
	  if [ -z "$$(git status --porcelain --untracked-files=no)" ]; then echo "tree clean"; else echo "tree modified"; fi; \
	  echo "rc corners $(HANDOFF_RC_CORNERS) of $(notdir $(HANDOFF_RC_RULES))"; \
	  echo; echo "bytes sha256 file"; \
	  cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); do \
	    echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file"; \
	  done; } > $@.new
	mv $@.new $@
	cat $@
