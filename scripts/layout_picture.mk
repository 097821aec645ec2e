# pictures of the routed layouts for the run records, drawn by OpenROAD
# the signal wires are left out, since they hide the floorplan

PICTURE_DIR := $(BUILD)/pictures
picture_kit_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_DFFHQNV2X.lef asap7sc7p5t_DFFHQNH2V2X.lef asap7sc7p5t_DFFHQNV4X.lef asap7sc7p5t_DFHV2X.lef \
  fakeram_256x128.lef fakeregfile_128x64.lef fakeram7_64x256.lef)
picture_block_lefs = $(if $(filter esq,$(1)),$(foreach level,esq_lane esq_egress,$(VIEWS_DIR)/$(level)/$(level).lef))

define layout_picture
.PHONY: picture-$(1)
picture-$(1): $(FLOW_DIR)/$(1)/stamps/final
	mkdir -p $(PICTURE_DIR)
	awk '/^NETS /{ skip = 1 } !skip { print } /^END NETS/{ skip = 0 }' \
	  $(FLOW_DIR)/$(1)/results/asap7/$(1)/base/6_final.def > $(PICTURE_DIR)/$(1).def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(picture_kit_lefs) $(call picture_block_lefs,$(1))' \
	  PICTURE_DEF=$(PICTURE_DIR)/$(1).def \
	  PICTURE_PNG=$(PICTURE_DIR)/$(1).png PICTURE_RESOLUTION=$(2) \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(PICTURE_DIR)/$(1).log 2>&1
endef
$(eval $(call layout_picture,esq_lane,0.4))
$(eval $(call layout_picture,esq_egress,0.5))
$(eval $(call layout_picture,esq,1.0))
