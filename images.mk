# Placement picture for the README, from the base grade's routed layout of revision C

PLACEMENT_DEF ?= build/reset/base/flow/results/asap7/bdof/reset/6_final.def
PLACEMENT_WORK := build/images
OPENROAD ?= openroad

.PHONY: placement-image
placement-image: runs/placement.png

# The viewer writes a full-colour picture of about 600 kB. A palette of 32 colours keeps the units apart
# and brings it to about 140 kB.
runs/placement.png: $(PLACEMENT_DEF) flow/placement_image.tcl
	mkdir -p $(PLACEMENT_WORK)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACEMENT_DEF) IMAGE=$(PLACEMENT_WORK)/placement_full.png \
	  $(OPENROAD) -exit -no_splash flow/placement_image.tcl > $(PLACEMENT_WORK)/placement_image.log 2>&1
	magick $(PLACEMENT_WORK)/placement_full.png +dither -colors 32 PNG8:$@
