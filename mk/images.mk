# PICTURES FOR THE DOCUMENTS
# Small copies of the flow's layout pictures, committed under doc/images.
IMAGE_SIZE_LANE := 360x
IMAGE_SIZE_TOP := 540x

doc-images:
	convert $(LANE_REPORTS)/lre_lane_place_placement.png -resize $(IMAGE_SIZE_LANE) -colors 64 PNG8:doc/images/lre_lane_place.png
	convert $(TOP_REPORTS)/lre_top_place_placement.png -resize $(IMAGE_SIZE_TOP) -colors 64 PNG8:doc/images/lre_top_place.png
	convert $(TOP_REPORTS)/lre_top_congestion.png -resize $(IMAGE_SIZE_TOP) -colors 64 PNG8:doc/images/lre_top_congestion.png

# The routed levels as the flow's final report draws them, with their
# remaining routing violations marked.
doc-images-lane-final:
	convert $(LANE_REPORTS)/final_all.webp.png -resize $(IMAGE_SIZE_LANE) -colors 64 PNG8:doc/images/lre_lane_final.png

doc-images-top-final:
	convert $(TOP_REPORTS)/final_all.webp.png -resize $(IMAGE_SIZE_TOP) -colors 64 PNG8:doc/images/lre_top_final.png

.PHONY: doc-images doc-images-lane-final doc-images-top-final
