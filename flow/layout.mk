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
	@$(STAMP) $@ $< $(BUILD)/finish/$(DESIGN)_slow.spef $(BUILD)/finish/$(DESIGN)_fast.spef scripts/clock_targets.tcl \
	  $(CONSTRAINTS) --setting "$(PNR_RUN) $(MACROS)"

$(BUILD)/finish/clock_targets_met: $(BUILD)/finish/clock_targets.sha
	rm -f $@
	failed=0; for mode in func shift; do \
	  CLOCK_MODE=$$mode CLOCK_DB=$(BUILD)/finish/$(DESIGN).odb CLOCK_SPEF_PREFIX=$(BUILD)/finish/$(DESIGN) CLOCK_SDC=constraints/$$mode.sdc MACROS="$(MACROS)" \
	  $(PNR_RUN) scripts/clock_targets.tcl > $(BUILD)/finish/clock_targets_$$mode.log 2>&1 || failed=1; \
	  grep -h -E "^(MISS|CLOCK|mode|$$mode )" $(BUILD)/finish/clock_targets_$$mode.log; \
	done; \
	test $$failed -eq 0
	touch $@

clock-targets: $(BUILD)/finish/clock_targets_met

# the tree's shape, and no SRAM clock pin behind a clock gate
$(BUILD)/finish/clock_tree.txt: $(BUILD)/finish/$(DESIGN).odb scripts/clock_tree_stats.py
	$(PYTHON) scripts/clock_tree_stats.py $(BUILD)/finish/$(DESIGN).def > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@
	cat $@

clock-tree: $(BUILD)/finish/clock_tree.txt

signoff: $(BUILD)/finish/clock_tree.txt

# the block draws nothing on TopMetal2, which belongs to the chip
$(BUILD)/finish/gds_checked: $(BUILD)/finish/$(DESIGN).gds scripts/check_gds.py
	$(KLAYOUT_PYTHON) scripts/check_gds.py $<
	touch $@

gds-check: $(BUILD)/finish/gds_checked

signoff: $(BUILD)/finish/clock_targets_met $(BUILD)/finish/gds_checked

.PHONY: clock-targets gds-check clock-tree

# hand-off views of the routed block
# The stages never read the hand-off script, so it stays out of their stamps, and a change to it rebuilds no layout.
FLOW_SCRIPTS := $(filter-out flow/$(DESIGN)/handoff.tcl,$(FLOW_SCRIPTS))

HANDOFF := $(BUILD)/handoff
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF)
HANDOFF_SCRIPT := flow/$(DESIGN)/handoff.tcl

$(HANDOFF)/MANIFEST.txt: $(BUILD)/finish/$(DESIGN).odb $(BUILD)/finish/$(DESIGN).gds $(HANDOFF_SCRIPT) $(FLOW_SCRIPTS) $(CONSTRAINTS) \
  $(SCAN_CHAINS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=layout $(PNR_RUN) $(HANDOFF_SCRIPT) > $(HANDOFF)/logs/layout.log 2>&1 \
	  || (tail -20 $(HANDOFF)/logs/layout.log; exit 1)
	for mode in func shift; do \
	  $(HANDOFF_ENV) LAYOUT_SDC=constraints/$$mode.sdc HANDOFF_VIEW=sdc $(PNR_RUN) $(HANDOFF_SCRIPT) \
	    > $(HANDOFF)/logs/sdc_$$mode.log 2>&1 || (tail -20 $(HANDOFF)/logs/sdc_$$mode.log; exit 1); \
	done
	for corner in slow typ fast; do \
	  $(HANDOFF_ENV) HANDOFF_VIEW=model HANDOFF_CORNER=$$corner $(PNR_RUN) $(HANDOFF_SCRIPT) \
	    > $(HANDOFF)/logs/model_$$corner.log 2>&1 || (tail -20 $(HANDOFF)/logs/model_$$corner.log; exit 1); \
	done
	cp $(SCAN_CHAINS) $(HANDOFF)/$(DESIGN)_scan_chains.tsv
	$(if $(REVISION),cp $(BUILD)/route/spares_map.tsv $(HANDOFF)/$(DESIGN)_spares_used.tsv)
	cd $(HANDOFF) && sha256sum $(DESIGN)* *.sdc > SHA256SUMS

handoff: $(HANDOFF)/MANIFEST.txt

.PHONY: handoff

# hold at the fast corner on the ten worst endpoints of each mode, with the clock arrival at both ends
HOLD_PATHS_DIR := $(BUILD)/finish/hold_paths
hold-paths-%: $(BUILD)/finish/$(DESIGN).odb
	mkdir -p $(HOLD_PATHS_DIR)
	HOLD_DB=$(BUILD)/finish/$(DESIGN).odb HOLD_SDC=constraints/$*.sdc HOLD_SPEF=$(HOLD_SPEF) $(HOLD_SOURCE) \
	  HOLD_OUT=$(HOLD_PATHS_DIR)/$*.rpt LAYOUT_NETLIST=none LAYOUT_SDC=constraints/$*.sdc LAYOUT_RESULTS=$(BUILD) \
	  $(PNR_RUN) scripts/hold_paths.tcl > $(HOLD_PATHS_DIR)/$*.log 2>&1; status=$$?; \
	  grep -h "^HOLD" $(HOLD_PATHS_DIR)/$*.log; \
	  grep -h "^HOLD $* " $(HOLD_PATHS_DIR)/$*.log | awk '{print $$3}' > $(HOLD_PATHS_DIR)/$*.endpoints; exit $$status

hold-paths: hold-paths-func hold-paths-shift

.PHONY: hold-paths

# the base's ten worst hold endpoints by the flow's timer on its own extraction, which the revisions time again;
# the flow reads sign-off's Liberty, so these are the ones sign-off finds
hold-endpoints-%: $(BUILD)/finish/$(DESIGN).odb
	mkdir -p $(HOLD_PATHS_DIR)
	HOLD_DB=$(BUILD)/finish/$(DESIGN).odb HOLD_SDC=constraints/$*.sdc HOLD_SPEF=$(BUILD)/finish/$(DESIGN)_fast.spef \
	  HOLD_OUT=$(HOLD_PATHS_DIR)/worst_$*.rpt LAYOUT_NETLIST=none LAYOUT_SDC=constraints/$*.sdc LAYOUT_RESULTS=$(BUILD) \
	  $(PNR_RUN) scripts/hold_paths.tcl > $(HOLD_PATHS_DIR)/worst_$*.log 2>&1; status=$$?; \
	  grep -h "^HOLD" $(HOLD_PATHS_DIR)/worst_$*.log; \
	  { echo "# the ten worst hold endpoints of the base at the fast corner, mode $*, written by make hold-endpoints"; \
	    grep -h "^HOLD $* " $(HOLD_PATHS_DIR)/worst_$*.log | awk '{print $$3}'; } > runs/reports/hold_endpoints_$*.txt; exit $$status

hold-endpoints: hold-endpoints-func hold-endpoints-shift

.PHONY: hold-endpoints

# where the power of a sign-off run goes, with the register and SRAM activity of its RTL in the bench
# POWER_RUN is the design's folder of a sign-off run; POWER_COMMIT, when set, is the commit whose RTL and bench it
# was built from, which is simulated from a copy so that later changes in the work tree do not enter.
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_COMMIT ?=
POWER_DIR ?= build/power-record
POWER_SOURCE := $(if $(POWER_COMMIT),$(POWER_DIR)/source,.)

power-record:
	rm -rf $(POWER_DIR)/source
	mkdir -p $(POWER_DIR)
	$(if $(POWER_COMMIT),mkdir -p $(POWER_DIR)/source && git archive $(POWER_COMMIT) rtl tb design.json | tar -x -C $(POWER_DIR)/source)
	$(PYTHON) scripts/power_record.py $(POWER_RUN) --out $(POWER_DIR)/power.rst --groups $(POWER_DIR)/groups.tsv
	$(PYTHON) scripts/register_activity.py --design $(POWER_SOURCE)/design.json --groups $(POWER_DIR)/groups.tsv \
	  --run '$(SEED_SIM_RUN)' --out $(POWER_DIR)/bench --tables $(POWER_DIR)/activity.rst --jobs 3
	cat $(POWER_DIR)/power.rst $(POWER_DIR)/activity.rst > $(POWER_DIR)/tables.rst
	@echo "tables in $(POWER_DIR)/tables.rst"

.PHONY: power-record

# spare cells of the base against the plan, after placement and in the final layout; the placed check also counts
# the registers more than one lattice pitch from every cluster origin
SPARE_PLAN := flow/$(DESIGN)/spare_plan.tsv
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --plan $(SPARE_PLAN) $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))
SPARE_TABLE := runs/reports/spares_placed.tsv

ifeq ($(REVISION),)
$(BUILD)/place/spares.sha $(BUILD)/finish/spares.sha: $(BUILD)/%/spares.sha: $(BUILD)/%/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD)/$*/$(DESIGN).def scripts/check_spares.py $(SPARE_PLAN) --setting "$(LAYOUT_LEFS)"

$(BUILD)/place/spares_checked: $(BUILD)/place/spares.sha
	rm -f $@
	$(SPARE_CHECK) --def $(BUILD)/place/$(DESIGN).def --write $(BUILD)/place/spares.tsv --coverage \
	  > $(BUILD)/place/spares.log 2>&1; status=$$?; cat $(BUILD)/place/spares.log; exit $$status
	touch $@

$(BUILD)/finish/spares_checked: $(BUILD)/finish/spares.sha
	rm -f $@
	$(SPARE_CHECK) --def $(BUILD)/finish/$(DESIGN).def \
	  > $(BUILD)/finish/spares.log 2>&1; status=$$?; cat $(BUILD)/finish/spares.log; exit $$status
	touch $@

spare-check: $(BUILD)/place/spares_checked $(BUILD)/finish/spares_checked

signoff: $(BUILD)/place/spares_checked $(BUILD)/finish/spares_checked spare-table-current

# the committed table that CI checks is the one that this build wrote
spare-table-current: $(BUILD)/place/spares_checked
	cmp -s $(BUILD)/place/spares.tsv $(SPARE_TABLE) || (echo "FAIL $(SPARE_TABLE) is not the table of this build; make spare-table writes it"; exit 1)

# the placed table is committed from a real build, and CI checks that copy
spare-table: $(BUILD)/place/spares_checked
	cp $(BUILD)/place/spares.tsv $(SPARE_TABLE)
else
spare-check spare-table spare-table-current:
	@echo "the spare cells belong to the base layout, run make $@ without REVISION"; exit 1
endif

spare-table-check:
	$(PYTHON) scripts/check_spares.py --plan $(SPARE_PLAN) --table $(SPARE_TABLE)

.PHONY: spare-check spare-table spare-table-check spare-table-current

# hold of the registers behind the ring and local stream inputs, as the finish stage reads it, against a sign-off
# run's table; the two must agree within RING_LIMIT, since both take the input delay's reference after extraction
RING_DIR := $(BUILD)/finish/ring_inputs
RING_TABLE = $(SIGNOFF_RUN)/timing/func/fast_1p32V_m40C/sta.tsv
RING_LIMIT ?= 0.005
ring-input-hold: $(BUILD)/finish/$(DESIGN).odb
	@test -f $(RING_TABLE) || (echo "no sign-off timing table $(RING_TABLE)"; exit 1)
	mkdir -p $(RING_DIR)
	$(PYTHON) scripts/ring_input_offset.py --signoff $(RING_TABLE) --pins $(RING_DIR)/pins.txt
	RING_STAGE=finish RING_DB=$(BUILD) RING_SPEF=$(BUILD)/finish/$(DESIGN) RING_SDC=constraints/func.sdc \
	  RING_PINS=$(RING_DIR)/pins.txt $(PNR_RUN) scripts/ring_input_hold.tcl > $(RING_DIR)/flow.log 2>&1 \
	  || (tail -20 $(RING_DIR)/flow.log; exit 1)
	$(PYTHON) scripts/ring_input_offset.py --signoff $(RING_TABLE) --flow $(RING_DIR)/flow.log --limit $(RING_LIMIT) \
	  > $(RING_DIR)/offset.txt; status=$$?; cat $(RING_DIR)/offset.txt; exit $$status

.PHONY: ring-input-hold
