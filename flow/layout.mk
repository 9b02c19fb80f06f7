# The stage rules stand in the Makefile; this fragment adds what the layout reports and checks need.
# Its first rule must not become the default goal of the Makefile that includes it.
.DEFAULT_GOAL := all

# floorplan and scan targets of the placed block
TARGET_CHECK := scripts/check_floorplan.py

# layout picture, drawn from the DEF by OpenROAD without a display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb scripts/layout_picture.tcl
	$(LAYOUT_ENV) LAYOUT_DEF=$(BUILD)/place/$(DESIGN).def LAYOUT_PICTURE=$@ \
	  $(PICTURE_RUN) scripts/layout_picture.tcl > $(BUILD)/place/picture.log 2>&1 || (tail -20 $(BUILD)/place/picture.log; exit 1)

picture: $(BUILD)/place/$(DESIGN).png

.PHONY: picture
