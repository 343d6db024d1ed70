# Pictures committed for the documents, scaled down from the flow's own

.PHONY: pictures
pictures: doc/images/ralu_top_place.png

doc/images/ralu_top_place.png: $(BUILD)/ralu_top/place.png
	convert $< -resize 640x -colors 64 PNG8:$@
