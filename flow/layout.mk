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

# the routed block, for the README
doc/layout.png: $(BUILD)/finish/$(DESIGN).odb scripts/layout_picture.tcl
	$(LAYOUT_ENV) LAYOUT_DEF=$(BUILD)/finish/$(DESIGN).def LAYOUT_PICTURE=$@ LAYOUT_PICTURE_WIDTH=560 \
	  $(PICTURE_RUN) scripts/layout_picture.tcl > $(BUILD)/finish/picture.log 2>&1 || (tail -20 $(BUILD)/finish/picture.log; exit 1)

picture-final: doc/layout.png

.PHONY: picture picture-final

# the per-block clock file; the hooks in tools/ count among the inputs of every stage
SCRIPT_cts := flow/$(DESIGN)/clock.tcl
FLOW_SCRIPTS += $(sort $(wildcard tools/hooks/*.tcl))

# clock targets of the final layout in each mode: port-register skew, insertion delay and SRAM clock order
$(BUILD)/finish/clock_targets.sha: $(BUILD)/finish/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< scripts/clock_targets.tcl $(CONSTRAINTS) --setting "$(PNR_RUN) $(MACROS)"

$(BUILD)/finish/clock_targets_met: $(BUILD)/finish/clock_targets.sha
	rm -f $@
	failed=0; for mode in func shift; do \
	  CLOCK_MODE=$$mode CLOCK_DB=$(BUILD)/finish/$(DESIGN).odb CLOCK_SDC=constraints/$$mode.sdc MACROS="$(MACROS)" \
	  $(PNR_RUN) scripts/clock_targets.tcl > $(BUILD)/finish/clock_targets_$$mode.log 2>&1 || failed=1; \
	  grep -h -E "^(MISS|CLOCK|mode|$$mode )" $(BUILD)/finish/clock_targets_$$mode.log; \
	done; \
	test $$failed -eq 0
	touch $@

clock-targets: $(BUILD)/finish/clock_targets_met

# the block draws nothing on TopMetal2, which belongs to the chip
$(BUILD)/finish/gds_checked: $(BUILD)/finish/$(DESIGN).gds scripts/check_gds.py
	$(KLAYOUT_PYTHON) scripts/check_gds.py $<
	touch $@

gds-check: $(BUILD)/finish/gds_checked

signoff: $(BUILD)/finish/clock_targets_met $(BUILD)/finish/gds_checked

.PHONY: clock-targets gds-check
