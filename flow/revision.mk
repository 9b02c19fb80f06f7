# A revision (eco1, eco2) starts from the base's final database. Its sources are the base's with the patches in
# eco/REVISION/ applied to a copy, its netlist is synthesized from that copy, and its layout is the eco stage:
# the base database with the gate-level patch on spare cells, and only the changed nets routed again.
REVISION_PATCHES := $(sort $(wildcard eco/$(REVISION)/*.patch))
ECO_PATCH_SCRIPT := scripts/eco_patch.py

# sources; a separate make call, since the copy's design.json names the files of every later rule
eco-source:
	$(PYTHON) scripts/eco_source.py $(foreach file,eco/$(REVISION)/$(REVISION).patch $(filter-out eco/$(REVISION)/$(REVISION).patch,$(REVISION_PATCHES)),--patch $(file)) \
	  --out $(BUILD)/src > $(BUILD).source.log 2>&1 || (cat $(BUILD).source.log; exit 1)

# gate-level patch: the base's final netlist against the revision's synthesis, with the base's own synthesis for
# the points that the revision replaces
$(BUILD)/patch/inputs.sha: $(BUILD)/synth/$(DESIGN).v $(BASE_BUILD)/handoff/MANIFEST.txt FORCE
	@$(STAMP) $@ $(BUILD)/synth/$(DESIGN)_hier.v $(BASE_BUILD)/synth/$(DESIGN)_hier.v $(BASE_BUILD)/handoff/$(DESIGN).v \
	  $(ECO_PATCH_SCRIPT) --setting "$(REVISION) $(SLOW_LIBS)"

$(BUILD)/patch/patch.tcl: $(BUILD)/patch/inputs.sha
	mkdir -p $(BUILD)/patch
	$(PYTHON) $(ECO_PATCH_SCRIPT) --base $(BASE_BUILD)/handoff/$(DESIGN).v --reference $(BASE_BUILD)/synth/$(DESIGN)_hier.v \
	  --changed $(BUILD)/synth/$(DESIGN)_hier.v $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --prefix $(REVISION) \
	  --tcl $@ --report $(BUILD)/patch/report.txt --verilog $(BUILD)/patch/patched.v \
	  > $(BUILD)/patch/patch.log 2>&1 || (tail -30 $(BUILD)/patch/patch.log; exit 1)

patch: $(BUILD)/patch/patch.tcl

# the eco stage writes the revision's route stage, which the base's hold and finish stages then take
$(BUILD)/route/inputs.sha: $(BUILD)/patch/patch.tcl $(BASE_BUILD)/finish/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(BUILD)/patch/patch.tcl $(BASE_BUILD)/finish/$(DESIGN).odb $(BASE_BUILD)/stitch/scan_chains.tsv \
	  $(FLOW_SCRIPTS) $(ECO_SCRIPTS) $(CONSTRAINTS) scripts/hold_wires.py --setting "$(PNR_RUN) flow/$(DESIGN)/eco.tcl"

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	rm -rf $(BUILD)/route/*.def $(BUILD)/route/*.odb
	mkdir -p $(BUILD)/route
	$(LAYOUT_ENV) ECO_BASE=$(BASE_BUILD) ECO_PATCH=$(BUILD)/patch/patch.tcl \
	  ECO_CHAINS_IN=$(BASE_BUILD)/stitch/scan_chains.tsv ECO_CHAINS_OUT=$(BUILD)/route/scan_chains.tsv \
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
	$(PYTHON) scripts/eco_frozen.py $(BUILD)/route/spares_used.tsv --revision $(REVISION) > $@

# masks and nets that the revision changes
$(BUILD)/finish/mask_changes.txt: $(BUILD)/finish/$(DESIGN).odb $(BASE_BUILD)/finish/$(DESIGN).odb scripts/mask_changes.py
	$(PYTHON) scripts/mask_changes.py $(BASE_BUILD)/finish/$(DESIGN).def $(BUILD)/finish/$(DESIGN).def \
	  --nets $(BUILD)/finish/rerouted_nets.txt > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@
	cat $@

mask-changes: $(BUILD)/finish/mask_changes.txt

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
