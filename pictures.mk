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
