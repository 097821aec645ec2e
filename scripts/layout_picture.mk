# pictures of the routed layouts, drawn by OpenROAD with its GUI off screen
# every level reads its routed DEF whole, since the units of the flat-named
# cells are found through their nets

PICTURE_DIR := $(BUILD)/pictures
picture_kit_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_DFFHQNV2X.lef asap7sc7p5t_DFFHQNH2V2X.lef asap7sc7p5t_DFFHQNV4X.lef asap7sc7p5t_DFHV2X.lef \
  fakeram_256x128.lef fakeregfile_128x64.lef fakeram7_64x256.lef)
picture_block_lefs = $(if $(filter esq,$(1)),$(foreach level,esq_lane esq_egress,$(VIEWS_DIR)/$(level)/$(level).lef))

# the GUI writes no picture to a relative path
define layout_picture
.PHONY: picture-$(1)
picture-$(1): $(FLOW_DIR)/$(1)/stamps/final
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(picture_kit_lefs) $(call picture_block_lefs,$(1))' \
	  PICTURE_DEF=$(abspath $(call flow_results,$(1)))/6_final.def \
	  PICTURE_PNG=$(abspath $(PICTURE_DIR))/$(1).png PICTURE_RESOLUTION=$(2) \
	  openroad -gui -no_init -exit scripts/layout_picture.tcl > $(PICTURE_DIR)/$(1).log 2>&1
endef
$(eval $(call layout_picture,esq_lane,0.4))
$(eval $(call layout_picture,esq_egress,0.5))
$(eval $(call layout_picture,esq,1.0))
