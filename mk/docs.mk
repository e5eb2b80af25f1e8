# README PICTURE
# The README carries a small copy of the latest layout picture, reduced to a few colours.
README_PICTURE_SOURCE ?= $(BUILD)/$(DESIGN)_routed.png

.PHONY: doc-picture
doc-picture: $(README_PICTURE_SOURCE)
	convert $< -resize 800x -colors 48 PNG8:doc/$(DESIGN)_layout.png
