# A revision (eco1, eco2) starts from the base's final database. Its sources are the base's with the patches in
# eco/REVISION/ applied to a copy, its netlist is synthesized from that copy, and its layout is the eco stage:
# the base database with the gate-level patch on spare cells, and only the changed nets routed again.
# eco3 is the stepping that follows eco2: it starts from eco2's final database, and its sources take eco2's patches
# and then eco1's, with eco/eco3/ holding only the hunks that do not apply one after the other.
STEPPING_eco3 := eco2 eco1
START_eco3 := eco2
REVISION_STEPS := $(or $(STEPPING_$(REVISION)),$(REVISION))
REVISION_PATCHES := $(foreach step,$(REVISION_STEPS),eco/$(step)/$(step).patch \
  $(filter-out eco/$(step)/$(step).patch,$(sort $(wildcard eco/$(step)/*.patch))))
COMPOSE_PATCHES := $(if $(STEPPING_$(REVISION)),$(sort $(wildcard eco/$(REVISION)/*.patch)))
START_BUILD := $(if $(START_$(REVISION)),build/$(START_$(REVISION)),$(BASE_BUILD))
# the spares that the starting layout already uses, by earlier revisions
START_SPARES := $(if $(START_$(REVISION)),$(START_BUILD)/route/spares_map.tsv)
ECO_PATCH_SCRIPT := scripts/eco_patch.py

# sources; a separate make call, since the copy's design.json names the files of every later rule
ECO_SOURCE_ARGS := $(foreach file,$(REVISION_PATCHES),--patch $(file)) $(foreach file,$(COMPOSE_PATCHES),--compose $(file))
eco-source:
	$(PYTHON) scripts/eco_source.py $(ECO_SOURCE_ARGS) --out $(BUILD)/src > $(BUILD).source.log 2>&1 \
	  || (cat $(BUILD).source.log; exit 1)

# the patch arguments of eco-source, for a copy made elsewhere
eco-source-args:
	@echo $(ECO_SOURCE_ARGS)

.PHONY: eco-source-args

# A later stepping's start must be the final layout of its start's current sources. Its build is brought up to
# date here; its copied sources are only compared, since a sign-off of the start may be reading them.
ifneq ($(START_$(REVISION)),)
start-layout:
	rm -rf $(BUILD)/start-source
	$(PYTHON) scripts/eco_source.py $(foreach step,$(START_$(REVISION)),$(foreach file,eco/$(step)/$(step).patch \
	  $(filter-out eco/$(step)/$(step).patch,$(sort $(wildcard eco/$(step)/*.patch))),--patch $(file))) \
	  --out $(BUILD)/start-source/src > $(BUILD)/start-source.log 2>&1 || (cat $(BUILD)/start-source.log; exit 1)
	sed 's#$(BUILD)/start-source/src/#$(START_BUILD)/src/#g' $(BUILD)/start-source/src/design.json > $(BUILD)/start-source/design.json
	mv $(BUILD)/start-source/design.json $(BUILD)/start-source/src/design.json
	diff -r -q -x __pycache__ $(BUILD)/start-source/src $(START_BUILD)/src \
	  || (echo "$(START_BUILD)/src is older than eco/: run make REVISION=$(START_$(REVISION)) eco-source"; exit 1)
	$(MAKE) --no-print-directory REVISION=$(START_$(REVISION)) revision-layout

$(BUILD)/patch/inputs.sha: start-layout
.PHONY: start-layout
endif

# A revision named here takes its gate-level patch from a second synthesis of its sources, in which the gates that
# the spare set lacks are barred, so that each new gate takes one spare of its own cell. Its own synthesis stays as
# it is, since sign-off and the equivalence check compare the final netlist with that one.
SPARE_SYNTHESIS := eco3
SPARE_SYNTH := $(if $(filter $(REVISION),$(SPARE_SYNTHESIS)),$(BUILD)/spare_synth)
PATCH_SYNTH := $(or $(SPARE_SYNTH),$(BUILD)/synth)

# The patch's gates stand on spares of clusters up to a lattice pitch apart, so eco3's patch synthesis takes wires
# three times as long as those of placed logic. Of the settings tried this gave eco3 the best merge path, on the
# sources of release 1.3 and of 8729353 alike, but it nearly doubles a patch like eco2's, so it is set by revision.
SPARE_WIRE_FACTOR_eco3 := 3
SPARE_WIRE_FACTOR := $(SPARE_WIRE_FACTOR_$(REVISION))

$(BUILD)/spare_synth/barred_cells.txt: $(SPARE_PLAN) $(SLOW_LIBS) scripts/spare_cells.py $(ECO_PATCH_SCRIPT)
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_cells.py --plan $(SPARE_PLAN) $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) > $@.partial \
	  || (rm -f $@.partial; exit 1)
	mv $@.partial $@

$(BUILD)/spare_synth/inputs.sha: $(BUILD)/spare_synth/barred_cells.txt FORCE
	@$(STAMP) $@ $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $< --setting "$(SYNTH_RUN) $(MACROS) $(SPARE_WIRE_FACTOR)"

$(BUILD)/spare_synth/$(DESIGN).v: $(BUILD)/spare_synth/inputs.sha
	rm -rf $(@D)/stages
	$(SYNTH_ENV) SYNTH_DIR=$(@D) SYNTH_BARRED_CELLS=$(@D)/barred_cells.txt \
	  $(if $(SPARE_WIRE_FACTOR),SYNTH_WIRE_FACTOR=$(SPARE_WIRE_FACTOR)) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	  || (tail -40 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log

# gate-level patch: the starting layout's final netlist against the revision's synthesis, with the starting
# layout's own synthesis for the points that the revision replaces
$(BUILD)/patch/inputs.sha: $(BUILD)/synth/$(DESIGN).v $(PATCH_SYNTH)/$(DESIGN).v $(START_BUILD)/handoff/MANIFEST.txt FORCE
	@$(STAMP) $@ $(PATCH_SYNTH)/$(DESIGN)_hier.v $(START_BUILD)/synth/$(DESIGN)_hier.v $(START_BUILD)/handoff/$(DESIGN).v \
	  $(START_SPARES) $(ECO_PATCH_SCRIPT) $(if $(SPARE_SYNTH),$(SPARE_PLAN)) --setting "$(REVISION) $(SLOW_LIBS)"

$(BUILD)/patch/patch.tcl: $(BUILD)/patch/inputs.sha
	mkdir -p $(BUILD)/patch
	$(PYTHON) $(ECO_PATCH_SCRIPT) --base $(START_BUILD)/handoff/$(DESIGN).v --reference $(START_BUILD)/synth/$(DESIGN)_hier.v \
	  $(if $(START_SPARES),--register-map $(START_SPARES)) $(if $(SPARE_SYNTH),--spare-plan $(SPARE_PLAN)) \
	  --changed $(PATCH_SYNTH)/$(DESIGN)_hier.v $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --prefix $(REVISION) \
	  --tcl $@ --report $(BUILD)/patch/report.txt --verilog $(BUILD)/patch/patched.v \
	  > $(BUILD)/patch/patch.log 2>&1 || (tail -30 $(BUILD)/patch/patch.log; exit 1)

patch: $(BUILD)/patch/patch.tcl

# the eco stage writes the revision's route stage, which the base's hold and finish stages then take
START_CHAINS := $(if $(START_$(REVISION)),$(START_BUILD)/route/scan_chains.tsv,$(BASE_BUILD)/stitch/scan_chains.tsv)
$(BUILD)/route/inputs.sha: $(BUILD)/patch/patch.tcl $(START_BUILD)/finish/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD)/patch/patch.tcl $(START_BUILD)/finish/$(DESIGN).odb $(START_CHAINS) $(START_SPARES) \
	  $(FLOW_SCRIPTS) $(ECO_SCRIPTS) $(CONSTRAINTS) scripts/hold_wires.py --setting "$(PNR_RUN) flow/$(DESIGN)/eco.tcl"

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	rm -rf $(BUILD)/route/*.def $(BUILD)/route/*.odb
	mkdir -p $(BUILD)/route
	$(LAYOUT_ENV) ECO_BASE=$(START_BUILD) ECO_PATCH=$(BUILD)/patch/patch.tcl ECO_TAKEN=$(START_SPARES) \
	  ECO_CHAINS_IN=$(START_CHAINS) ECO_CHAINS_OUT=$(BUILD)/route/scan_chains.tsv \
	  $(PNR_RUN) flow/$(DESIGN)/eco.tcl > $(BUILD)/route/eco.log 2>&1 || (tail -40 $(BUILD)/route/eco.log; exit 1)
	$(PYTHON) scripts/hold_wires.py hold $(BUILD)/route/patched.def --nets $(BUILD)/route/touched_nets.txt \
	  --free $(BUILD)/route/changed_pins.txt $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
	  --changed-out $(BUILD)/route/routed_nets.txt --out $(BUILD)/route/held.def
	$(LAYOUT_ENV) ECO_ROUTE_STEP=route $(PNR_RUN) flow/$(DESIGN)/eco_route.tcl > $(BUILD)/route/eco_route.log 2>&1 \
	  || (tail -40 $(BUILD)/route/eco_route.log; exit 1)
	$(PYTHON) scripts/hold_wires.py splice $(BUILD)/route/patched.def --routed $(BUILD)/route/routed_held.def \
	  --nets $(BUILD)/route/routed_nets.txt --out $(BUILD)/route/spliced.def
	$(LAYOUT_ENV) ECO_ROUTE_STEP=finish $(PNR_RUN) flow/$(DESIGN)/eco_route.tcl > $(BUILD)/route/eco_finish.log 2>&1 \
	  || (tail -40 $(BUILD)/route/eco_finish.log; exit 1)
	test -f $(BUILD)/route/$(DESIGN).def

route: $(BUILD)/route/$(DESIGN).odb

# the spare flops that join the clock tree, as exceptions of the frozen table
$(BUILD)/route/frozen.toml: $(BUILD)/route/$(DESIGN).odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(BUILD)/route/spares_used.tsv --revision $(REVISION) \
	  $(if $(START_$(REVISION)),--start "$(START_$(REVISION))'s layout") > $@

# masks and nets that the revision changes, against the base and, for a later stepping, against its start
$(BUILD)/finish/mask_changes.txt: $(BUILD)/finish/$(DESIGN).odb $(BASE_BUILD)/finish/$(DESIGN).odb scripts/mask_changes.py
	$(PYTHON) scripts/mask_changes.py $(BASE_BUILD)/finish/$(DESIGN).def $(BUILD)/finish/$(DESIGN).def \
	  --nets $(BUILD)/finish/rerouted_nets.txt > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@
	cat $@

$(BUILD)/finish/mask_changes_start.txt: $(BUILD)/finish/$(DESIGN).odb $(START_BUILD)/finish/$(DESIGN).odb scripts/mask_changes.py
	$(PYTHON) scripts/mask_changes.py $(START_BUILD)/finish/$(DESIGN).def $(BUILD)/finish/$(DESIGN).def \
	  --nets $(BUILD)/finish/rerouted_nets_start.txt --start-name "$(START_$(REVISION))'s layout" > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@
	cat $@

MASK_CHANGES := $(BUILD)/finish/mask_changes.txt $(if $(START_$(REVISION)),$(BUILD)/finish/mask_changes_start.txt)
mask-changes: $(MASK_CHANGES)

# the masks themselves: the revision's GDS against its start's and the base's, layer by layer. Only the routing
# and via layers may differ (Metal1 to Metal5, Via1 to Via4 by their GDS numbers).
ROUTING_GDS_LAYERS := 8/0 10/0 30/0 50/0 67/0 19/0 29/0 49/0 66/0
$(BUILD)/finish/mask_layers.txt: $(BUILD)/finish/$(DESIGN).gds $(START_BUILD)/finish/$(DESIGN).gds $(BASE_BUILD)/finish/$(DESIGN).gds \
  scripts/compare_gds.py
	rm -f $@
	for start in $(sort $(START_BUILD) $(BASE_BUILD)); do \
	  $(KLAYOUT_PYTHON) scripts/compare_gds.py $$start/finish/$(DESIGN).gds $(BUILD)/finish/$(DESIGN).gds \
	    --name "$(REVISION) against $$start" --threads $(THREADS) > $@.$$(basename $$start); \
	  tail -1 $@.$$(basename $$start) | grep -qE ": (PASS|FAIL, [0-9]+ differences)" || { cat $@.$$(basename $$start); exit 1; }; \
	  awk -v start=$$start -v allowed="$(ROUTING_GDS_LAYERS)" 'BEGIN {split(allowed, list, " "); for (i in list) ok[list[i]] = 1} \
	    $$1 ~ /^[0-9]+\/[0-9]+$$/ && ($$4 + 0 > 0 || $$7 + 0 > 0) {changed = changed " " $$1; if (!($$1 in ok)) bad = bad " " $$1} \
	    END {print "against " start ": changed" (changed == "" ? " none" : changed); if (bad != "") {print "FAIL base layers changed:" bad; exit 1}}' \
	    $@.$$(basename $$start) >> $@ || { cat $@; rm -f $@; exit 1; }; \
	done
	cat $@

mask-layers: $(BUILD)/finish/mask_layers.txt
.PHONY: mask-layers

# the spares that a change like eco2 would find after this revision, by cell and region
SPARE_NEED := build/eco2/route/spares_used.tsv
$(BUILD)/route/spares_left.txt: $(BUILD)/route/$(DESIGN).odb scripts/spares_left.py $(SPARE_PLAN) $(SPARE_NEED)
	$(PYTHON) scripts/spares_left.py $(BUILD)/route/spares_left.tsv --plan $(SPARE_PLAN) --need $(SPARE_NEED) > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@
	cat $@

spares-left: $(BUILD)/route/spares_left.txt

.PHONY: spares-left
.PHONY: mask-changes

# no cell is added after the change, so the hold stage only times the block
SCRIPT_hold := flow/$(DESIGN)/eco_timing.tcl
FLOW_SCRIPTS += $(ECO_SCRIPTS)

# the revision's chains and final netlist
SCAN_CHAINS := $(BUILD)/route/scan_chains.tsv
EQUIV_NETLIST := $(BUILD)/handoff/$(DESIGN).v
$(BUILD)/handoff/$(DESIGN).v: $(BUILD)/handoff/MANIFEST.txt ;

.PHONY: eco-source patch
XCHECK_DIR := $(BUILD)/xcheck

# hold on the base's worst endpoints, on the revision's own extraction
HOLD_SPEF := $(BUILD)/finish/$(DESIGN)_fast.spef
HOLD_SOURCE = HOLD_ENDPOINTS=runs/reports/hold_endpoints_$*.txt

# the supply feed points of the base, which the revision's sign-off reads too
$(BASE_BUILD)/floorplan/power_sources.toml: $(BASE_BUILD)/floorplan/$(DESIGN).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(BASE_BUILD)/floorplan/supply_feeds.csv $@
