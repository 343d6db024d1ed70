# Pictures committed for the documents, scaled down from the flow's own

PICTURE_LEVELS := ralu_top ralu_lane ralu_slicer

.PHONY: pictures
pictures: doc/images/ralu_top_place.png $(foreach level,$(PICTURE_LEVELS),doc/images/$(level)_final.png)

doc/images/ralu_top_place.png: $(BUILD)/ralu_top/place.png
	convert $< -resize 640x -colors 64 PNG8:$@

doc/images/%_final.png: $(BUILD)/%/final.png
	convert $< -resize 480x -colors 32 PNG8:$@
