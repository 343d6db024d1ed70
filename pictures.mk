# Pictures committed for the documents, scaled down from the flow's own

PICTURE_LEVELS := ralu_top ralu_lane ralu_slicer

.PHONY: pictures
pictures: doc/images/ralu_top_place.png doc/images/ralu_top_margin.png $(foreach level,$(PICTURE_LEVELS),doc/images/$(level)_final.png)

doc/images/ralu_top_place.png: $(BUILD)/ralu_top/place.png
	convert $< -resize 640x -colors 64 PNG8:$@

doc/images/%_final.png: $(BUILD)/%/final.png
	convert $< -resize 480x -colors 32 PNG8:$@

# The top's west margin with its port buffers, hold padding and M5 supply pair beside the SLICER, below M7
doc/images/ralu_top_margin.png: $(BUILD)/ralu_top/final.odb flow/image.tcl
	@env LEF_FILES='$(TECH_LEF) $(SC_LEF) $(ralu_top.ADDITIONAL_LEFS)' DEF_FILE=$(BUILD)/ralu_top/final.def \
	  IMAGE_FILE=$(BUILD)/ralu_top/margin.png IMAGE_AREA='0 95 24 125' IMAGE_HIDE='M7 M8 M9 V7 V8' IMAGE_RESOLUTION=0.01 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/ralu_top/image_margin.log 2>&1 \
	  || { tail -20 $(BUILD)/ralu_top/image_margin.log; exit 1; }
	convert $(BUILD)/ralu_top/margin.png -resize 480x -colors 64 PNG8:$@

# The APB bridge's load logic before and after the metal-only fix of release 1.1.1, with spare group 140 right of the
# middle: the six nets that the fix rerouted in colour, M2 to M4 and the cells below them
BRIDGE_AREA := 168 245 177 250
BRIDGE_NETS := _025611_ _025616_ _026518_ spare_140_low u_apb_bridge_idle_load u_apb_bridge_payload_hold
bridge_picture = env LEF_FILES='$(TECH_LEF) $(SC_LEF) $(ralu_top.ADDITIONAL_LEFS)' DEF_FILE=$(1)/final.def \
  IMAGE_FILE=$(1)/bridge.png IMAGE_AREA='$(BRIDGE_AREA)' IMAGE_HIDE='M1' IMAGE_NETS='$(BRIDGE_NETS)' \
  IMAGE_RESOLUTION=0.004 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/image.tcl \
  > $(1)/image_bridge.log 2>&1 || { tail -20 $(1)/image_bridge.log; exit 1; }

pictures: doc/images/ralu_top_bridge_before.png doc/images/ralu_top_bridge_after.png
doc/images/ralu_top_bridge_before.png: $(BUILD)/ralu_top/final.odb flow/image.tcl
	@$(call bridge_picture,$(BUILD)/ralu_top)
	convert $(BUILD)/ralu_top/bridge.png -resize 520x -colors 64 PNG8:$@
doc/images/ralu_top_bridge_after.png: $(BUILD)/eco/apb_abandoned/ralu_top/final.gds flow/image.tcl
	@$(call bridge_picture,$(BUILD)/eco/apb_abandoned/ralu_top)
	convert $(BUILD)/eco/apb_abandoned/ralu_top/bridge.png -resize 520x -colors 64 PNG8:$@
