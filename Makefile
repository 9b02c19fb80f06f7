DESIGN := chiloe_fmx
BASE_BUILD := build/$(DESIGN)
# a late change (eco1, eco2, eco3) builds in its own folder from a patched copy of the sources
REVISION ?=
REVISIONS := eco1 eco2 eco3
BUILD := $(if $(REVISION),build/$(REVISION),$(BASE_BUILD))
DESIGN_JSON := $(if $(REVISION),$(BUILD)/src/design.json,design.json)
PYTHON ?= python3
THREADS ?= 4
# per sign-off run; make signoff runs three side by side, and eco3's after eco2's
SIGNOFF_JOBS ?= 5
# CI's partial sign-off run of the base, and of each revision, all side by side
CHECK_JOBS ?= 12
REVISION_JOBS ?= 4
# for example --record, after a change that moves the main figures
SIGNOFF_ARGS ?=
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

# kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
# cells with the platform's Liberty, which sign-off reads; the SRAMs with the kit's
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# sources
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_SCRIPTS := $(sort $(wildcard flow/chiloe_fmx/*.tcl flow/chiloe_fmx/*.tsv flow/lib/*.tcl))
# the base stages never read the revisions' layout scripts
ECO_SCRIPTS := flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco_route.tcl flow/$(DESIGN)/eco_timing.tcl flow/lib/eco.tcl
FLOW_SCRIPTS := $(filter-out $(ECO_SCRIPTS),$(FLOW_SCRIPTS))

# each stage reruns only when its stamp, a hash of what it reads, changes.
STAMP = $(PYTHON) scripts/stamp.py

# layout stages, in order; each script writes $(BUILD)/STAGE/$(DESIGN).odb and .def
SCRIPT_stitch := flow/$(DESIGN)/scan.tcl
LAYOUT_SCRIPT = $(or $(SCRIPT_$(1)),flow/$(DESIGN)/$(1).tcl)
TARGET_CHECK ?= flow/check_targets.py

-include flow/layout.mk

.PHONY: all revision-layout synth floorplan stitch place cts route hold finish gds place-checks equiv scan-sim scan-sim-final \
  scan-capture scan-capture-final scan-enable-timing early signoff-quick revision-benches revisions model-tests formal power-sources \
  targets ci signoff clean FORCE
.DELETE_ON_ERROR:

all: $(BUILD)/place/checked $(BUILD)/equiv/passed

# synthesis
SYNTH_ENV = DESIGN=$(DESIGN) THREADS=$(THREADS) MACROS="$(MACROS)" SDC=constraints/func.sdc RTL_FILES="$(RTL_FILES)"

$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) --setting "$(SYNTH_RUN) $(MACROS)"

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages
	$(SYNTH_ENV) SYNTH_DIR=$(BUILD)/synth $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || (tail -40 $(BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/$(DESIGN).v

# layout
LAYOUT_ENV = LAYOUT_NETLIST=$(BUILD)/synth/$(DESIGN).v LAYOUT_SDC=constraints/func.sdc LAYOUT_RESULTS=$(BUILD) \
             LAYOUT_THREADS=$(THREADS)

define layout_stage
$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	@$$(STAMP) $$@ $(2) $$(FLOW_SCRIPTS) $$(CONSTRAINTS) --setting "$$(PNR_RUN) $(call LAYOUT_SCRIPT,$(1))"

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	@test -f $(call LAYOUT_SCRIPT,$(1)) || (echo "no layout script $(call LAYOUT_SCRIPT,$(1)) yet"; exit 1)
	mkdir -p $(BUILD)/$(1)
	$$(LAYOUT_ENV) $$(PNR_RUN) $(call LAYOUT_SCRIPT,$(1)) > $(BUILD)/$(1)/$(1).log 2>&1 || (tail -40 $(BUILD)/$(1)/$(1).log; exit 1)
	test -f $(BUILD)/$(1)/$(DESIGN).def

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef

ifeq ($(REVISION),)
$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call layout_stage,stitch,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,place,$(BUILD)/stitch/$(DESIGN).odb))
$(eval $(call layout_stage,cts,$(BUILD)/place/$(DESIGN).odb))
$(eval $(call layout_stage,route,$(BUILD)/cts/$(DESIGN).odb))
else
include flow/revision.mk
endif
$(eval $(call layout_stage,hold,$(BUILD)/route/$(DESIGN).odb))
$(eval $(call layout_stage,finish,$(BUILD)/hold/$(DESIGN).odb))

# stream out; the technology file names the LEFs by absolute path, since KLayout reads them from the DEF's folder
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
LAYOUT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# the SRAM streams leave these bit-cell frames empty, as the kit ships them.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/finish/$(DESIGN).gds: $(BUILD)/finish/$(DESIGN).odb
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/finish/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD)/finish \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/finish/$(DESIGN).def -rd in_files="$(LAYOUT_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(BUILD)/finish/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/finish/gds.log 2>&1 || (tail -20 $(BUILD)/finish/gds.log; exit 1)

gds: $(BUILD)/finish/$(DESIGN).gds

# constraints, macros and supplies of the placed design, in both modes
$(BUILD)/place/checks.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< scripts/check_layout.tcl $(CONSTRAINTS) --setting "$(PNR_RUN) $(MACROS)"

$(BUILD)/place/checked: $(BUILD)/place/checks.sha
	rm -f $@
	failed=0; for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_DB=$(BUILD)/place/$(DESIGN).odb CHECK_SDC=constraints/$$mode.sdc MACROS="$(MACROS)" \
	  CHECK_UNTIMED=$(BUILD)/place/untimed_$$mode.txt \
	  $(PNR_RUN) scripts/check_layout.tcl > $(BUILD)/place/check_$$mode.log 2>&1 || failed=1; \
	  grep -h -E "^(FAULT|CHECK)" $(BUILD)/place/check_$$mode.log; \
	done; \
	sort -u $(BUILD)/place/untimed_func.txt > $(BUILD)/place/untimed_func.sorted; \
	sort -u $(BUILD)/place/untimed_shift.txt > $(BUILD)/place/untimed_shift.sorted; \
	comm -12 $(BUILD)/place/untimed_func.sorted $(BUILD)/place/untimed_shift.sorted > $(BUILD)/place/untimed.txt; \
	sed 's/^/FAULT: untimed in every mode, /' $(BUILD)/place/untimed.txt; \
	test $$failed -eq 0 -a ! -s $(BUILD)/place/untimed.txt
	touch $@

place-checks: $(BUILD)/place/checked

# equivalence of the placed netlist with the rtl; a revision's final netlist with its own rtl
EQUIV_NETLIST ?= $(BUILD)/place/$(DESIGN).v
$(BUILD)/place/$(DESIGN).v: $(BUILD)/place/$(DESIGN).odb
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(BUILD)/place/netlist.log 2>&1 || (tail $(BUILD)/place/netlist.log; exit 1)

$(BUILD)/equiv/inputs.sha: $(EQUIV_NETLIST) FORCE
	@$(STAMP) $@ $(EQUIV_NETLIST) $(BUILD)/synth/stages $(RTL_FILES) $(EQUIV_SCRIPT) --setting "$(EQUIV_RUN) $(MACROS)"

$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sha
	$(EQUIV_RUN) --top $(DESIGN) --netlist $(EQUIV_NETLIST) --stages $(BUILD)/synth/stages \
	  --out $(BUILD)/equiv/run $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --clock clk_line --clock pclk \
	  --hold scan_en=0 --remove-port scan_out --threads $(THREADS) $(RTL_FILES)
	touch $@

equiv: $(BUILD)/equiv/passed

# scan shift through every chain of the placed netlist
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/stitch/scan_chains.tsv
SCAN_DIR ?= $(BUILD)/scan
SCAN_CELL_LIB := $(firstword $(SLOW_LIBS))
SCAN_MACRO_LIBS := $(wordlist 2,$(words $(SLOW_LIBS)),$(SLOW_LIBS))

scan-sim: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	$(call CELL_MODELS,$(SCAN_CELL_LIB),$(SCAN_DIR)/cells.v) > $(SCAN_DIR)/models.log 2>&1 || (cat $(SCAN_DIR)/models.log; exit 1)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --models $(SCAN_DIR)/cells.v \
	  --liberty $(SCAN_CELL_LIB) $(foreach lib,$(SCAN_MACRO_LIBS),--macro-liberty $(lib)) --out $(SCAN_DIR) --run '$(SCAN_SIM_RUN)'

# the same on the final netlist of the routed block
scan-sim-final: $(BUILD)/handoff/MANIFEST.txt
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/handoff/$(DESIGN).v SCAN_DIR=$(BUILD)/scan-final

# one capture clock between shifts, every clock gate seen closed and open, on the placed and on the final netlist
CAPTURE_DIR ?= $(BUILD)/capture
SCAN_SOLVER ?= z3 -smt2

scan-capture: $(SCAN_NETLIST)
	mkdir -p $(CAPTURE_DIR)
	$(call CELL_MODELS,$(SCAN_CELL_LIB),$(CAPTURE_DIR)/cells.v) > $(CAPTURE_DIR)/models.log 2>&1 || (cat $(CAPTURE_DIR)/models.log; exit 1)
	$(PYTHON) scripts/scan_capture.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --models $(CAPTURE_DIR)/cells.v \
	  --liberty $(SCAN_CELL_LIB) $(foreach lib,$(SCAN_MACRO_LIBS),--macro-liberty $(lib)) --out $(CAPTURE_DIR) \
	  --run '$(SCAN_SIM_RUN)' --solver '$(SCAN_SOLVER)' --jobs $(THREADS)

scan-capture-final: $(BUILD)/handoff/MANIFEST.txt
	$(MAKE) --no-print-directory scan-capture SCAN_NETLIST=$(BUILD)/handoff/$(DESIGN).v CAPTURE_DIR=$(BUILD)/capture-final

# scan_en edges at the clock gates' test enables and the flops' scan enables of the routed block, which the shift
# mode holds high
scan-enable-timing: $(BUILD)/finish/$(DESIGN).odb
	LAYOUT_NETLIST=none LAYOUT_SDC=constraints/shift.sdc LAYOUT_RESULTS=$(BUILD) LAYOUT_THREADS=$(THREADS) \
	  $(PNR_RUN) scripts/scan_enable_timing.tcl > $(BUILD)/finish/scan_enable_timing.log 2>&1; status=$$?; \
	  grep -h "^SCAN" $(BUILD)/finish/scan_enable_timing.log; exit $$status

# sign-off
# the whole run's folder, whose parasitics and timing tables the hold-path report reads
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
HOLD_SPEF ?= $(SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef
HOLD_SOURCE ?= HOLD_TABLE=$(SIGNOFF_RUN)/timing/$*/fast_1p32V_m40C/sta.tsv

signoff-quick:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff-ci -j $(CHECK_JOBS)

# each revision's patches apply to the base, its model tests pass on its copy, and its bench passes on its rtl.
# The revisions run side by side, each with its own source copy, sign-off folder and log, and the logs follow in
# order once all have ended.
revision-benches:
	status=0; pids=; \
	for revision in $(REVISIONS); do \
	  { mkdir -p build/$$revision && \
	    $(MAKE) --no-print-directory REVISION=$$revision eco-source && \
	    (cd build/$$revision/src && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model) && \
	    signoff run signoff/$(DESIGN)_$$revision.toml --only lock,design,bench --out build/signoff-ci-$$revision \
	      -j $(REVISION_JOBS); } > build/$$revision.bench.log 2>&1 & pids="$$pids $$!"; \
	done; \
	set -- $$pids; \
	for revision in $(REVISIONS); do \
	  if wait $$1; then result=passed; else result=failed; status=1; fi; shift; \
	  echo "== $$revision: $$result"; cat build/$$revision.bench.log; \
	done; \
	exit $$status

revisions:
	@echo $(REVISIONS)

# the register file's unit bench in Verilator and in the four-state simulator; with REVISION, on the revision's copy
UNIT_SEED ?= 1
UNIT_DIR := $(CURDIR)/$(BUILD)/unit
register-file-unit:
ifneq ($(REVISION),)
	mkdir -p $(BUILD) && $(MAKE) --no-print-directory REVISION=$(REVISION) eco-source
endif
	sh $(if $(REVISION),$(BUILD)/src/)tb/unit/run_register_file.sh $(UNIT_DIR)/register_file $(UNIT_SEED)
	sh $(if $(REVISION),$(BUILD)/src/)tb/unit/run_register_file.sh $(UNIT_DIR)/register_file_four_state $(UNIT_SEED) \
	  '$(UNIT_SIM_RUN)'

# every bench run of the base and of each revision over many seeds, side by side
SEEDS ?= 1-30
SEED_JOBS ?= 12
SEEDS_DIR := build/seeds
# port_cases alone took close to 900 s on one thread beside the sign-off runs
SEED_TIMEOUT ?= 1800

SEED_REGRESSION = $(PYTHON) scripts/seed_regression.py --bench $(DESIGN)=design.json \
  $(foreach revision,$(REVISIONS),--bench $(revision)=build/$(revision)/src/design.json) \
  --seeds $(SEEDS) --out $(SEEDS_DIR) --stamp $(SEEDS_DIR)/passed.sha --timeout $(SEED_TIMEOUT) --run '$(SEED_SIM_RUN)'

seed-regression:
	for revision in $(REVISIONS); do \
	  mkdir -p build/$$revision && $(MAKE) --no-print-directory REVISION=$$revision eco-source || exit 1; \
	done
	$(SEED_REGRESSION) --jobs $(SEED_JOBS)

# the revision keeps the base's supply grid, shape for shape, on every layer
$(BUILD)/finish/supply_checked: $(BUILD)/finish/$(DESIGN).odb $(BASE_BUILD)/finish/$(DESIGN).odb scripts/compare_supply.py
	rm -f $@
	$(PYTHON) scripts/compare_supply.py $(BASE_BUILD)/finish/$(DESIGN).def $(BUILD)/finish/$(DESIGN).def \
	  > $(BUILD)/finish/supply.log 2>&1; status=$$?; cat $(BUILD)/finish/supply.log; exit $$status
	touch $@

supply-check: $(BUILD)/finish/supply_checked

# the block keeps the outline, pins and pin order of release 1.0, whose floorplan builds from that commit in its
# own folder and is kept for later checks
RELEASE := 0522588
RELEASE_DIR := build/release-1.0
RELEASE_FLOORPLAN := $(RELEASE_DIR)/$(BASE_BUILD)/floorplan/$(DESIGN).def

$(RELEASE_DIR)/Makefile:
	rm -rf $(RELEASE_DIR).partial
	mkdir -p $(RELEASE_DIR).partial/build
	git archive $(RELEASE) | tar -x -C $(RELEASE_DIR).partial
	rm -rf $(RELEASE_DIR)
	mv $(RELEASE_DIR).partial $(RELEASE_DIR)

$(RELEASE_FLOORPLAN): | $(RELEASE_DIR)/Makefile
	env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) -C $(RELEASE_DIR) --no-print-directory THREADS=$(THREADS) PYTHON=$(PYTHON) \
	  $(BASE_BUILD)/floorplan/$(DESIGN).odb > $(RELEASE_DIR)/floorplan.log 2>&1 \
	  || (tail -20 $(RELEASE_DIR)/floorplan.log; exit 1)

$(BASE_BUILD)/floorplan/pins_checked: $(BASE_BUILD)/floorplan/$(DESIGN).odb $(RELEASE_FLOORPLAN) scripts/compare_pins.py
	rm -f $@
	$(PYTHON) scripts/compare_pins.py $(RELEASE_FLOORPLAN) $(BASE_BUILD)/floorplan/$(DESIGN).def \
	  > $(BASE_BUILD)/floorplan/pins.log 2>&1; status=$$?; cat $(BASE_BUILD)/floorplan/pins.log; exit $$status
	touch $@

pin-check: $(BASE_BUILD)/floorplan/pins_checked

# east and north pins at release 1.0's places, which the floorplan holds them to
frozen-pins: $(RELEASE_FLOORPLAN)
	{ echo "# written by make frozen-pins from the floorplan of release 1.0 (commit $(RELEASE))"; \
	  awk -F'\t' 'NR == 1 {print "pin\tlayer\tx_um\ty_um"} $$1 == "east" || $$1 == "north" {print $$2 "\t" $$3 "\t" $$4 "\t" $$5}' \
	    $(RELEASE_DIR)/$(BASE_BUILD)/floorplan/pin_order.txt; } > flow/$(DESIGN)/frozen_pins.tsv

.PHONY: seed-regression supply-check pin-check frozen-pins register-file-unit

# every bench run of the base and of each revision on the rtl of REFERENCE_COMMIT (release 1.3) and on this rtl, every output port
# compared at every clock edge. Both sides run this bench, and a revision's rtl patch is applied to each side's base.
REFERENCE_COMMIT ?= f2f2b2f
REFERENCE_REVISIONS ?= eco1 eco2 eco3
EQUAL_DIR := build/equal_outputs
EQUAL_REFERENCE := $(EQUAL_DIR)/reference
EQUAL_JOBS ?= 8
COMPARE_OUTPUTS = $(PYTHON) scripts/compare_outputs.py --reference $(EQUAL_REFERENCE) --candidate . --jobs $(EQUAL_JOBS) \
  --run '$(SEED_SIM_RUN)' $(if $(EQUAL_ONLY),--only $(EQUAL_ONLY))

equal-outputs:
	rm -rf $(EQUAL_DIR) && mkdir -p $(EQUAL_REFERENCE)
	git archive $(REFERENCE_COMMIT) rtl tb model tests/model tests/cases design.json eco scripts/model_vectors.py | tar -x -C $(EQUAL_REFERENCE)
	for revision in $(REFERENCE_REVISIONS); do \
	  mkdir -p build/$$revision && $(MAKE) --no-print-directory REVISION=$$revision eco-source || exit 1; \
	  args=$$($(MAKE) --no-print-directory -s REVISION=$$revision eco-source-args) && \
	  (cd $(EQUAL_REFERENCE) && $(PYTHON) $(CURDIR)/scripts/eco_source.py $$args --out $$revision/src) \
	    > $(EQUAL_DIR)/$$revision.source.log 2>&1 || { cat $(EQUAL_DIR)/$$revision.source.log; exit 1; }; \
	done
	status=0; \
	$(COMPARE_OUTPUTS) --name $(DESIGN) --out $(EQUAL_DIR)/runs/$(DESIGN) || status=1; \
	for revision in $(REFERENCE_REVISIONS); do \
	  $(COMPARE_OUTPUTS) --name $$revision --reference-design $(EQUAL_REFERENCE)/$$revision/src/design.json \
	    --candidate-design build/$$revision/src/design.json --out $(EQUAL_DIR)/runs/$$revision || status=1; \
	done; \
	exit $$status

.PHONY: equal-outputs

# the chip's supply feeds as sign-off power sources; the committed copy is held to this one by the rebuilt check
$(BUILD)/floorplan/power_sources.toml: $(BUILD)/floorplan/$(DESIGN).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(BUILD)/floorplan/supply_feeds.csv $@

power-sources: $(BUILD)/floorplan/power_sources.toml

# workload power of the placed block at the typical corner, with the activity of the workload run; ESTIMATE_SOURCE
# and ESTIMATE_BUILD point it at another checkout and its build, as power-estimate-release does for release 1.0
ESTIMATE_SOURCE ?= .
ESTIMATE_BUILD ?= $(BUILD)
# the bench run whose activity is taken, the workload unless ESTIMATE_TEST names another
ESTIMATE_TEST ?= workload
ESTIMATE_DIR = $(ESTIMATE_BUILD)/power$(if $(filter-out workload,$(ESTIMATE_TEST)),-$(ESTIMATE_TEST))
ESTIMATE_SCOPE := chiloe_fmx_tb.dut
ESTIMATE_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ESTIMATE_SOURCE)/design.json")); \
  print(" ".join("$(ESTIMATE_SOURCE)/" + name for name in d["files"] + d["bench"]["files"]))' 2>/dev/null)
ESTIMATE_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(ESTIMATE_SOURCE)/design.json"))["bench"]["top"])' \
  2>/dev/null)
ESTIMATE_PLUSARGS = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ESTIMATE_SOURCE)/design.json")); \
  print(*[run for run in d["bench"]["plusargs"] if run.split()[0] == "+test=$(ESTIMATE_TEST)"])' 2>/dev/null)

$(ESTIMATE_DIR)/activity.tsv: $(ESTIMATE_SOURCE)/design.json $(ESTIMATE_FILES) scripts/vcd_activity.py
	@test -n "$(ESTIMATE_FILES)" -a -n "$(ESTIMATE_PLUSARGS)" \
	  || (echo "no bench or workload run in $(ESTIMATE_SOURCE)/design.json"; exit 1)
	mkdir -p $(ESTIMATE_DIR)
	$(call DUMP_SIM_RUN,$(ESTIMATE_FILES),$(ESTIMATE_TOP),$(ESTIMATE_PLUSARGS),$(ESTIMATE_DIR)/workload.vcd) \
	  > $(ESTIMATE_DIR)/workload.log 2>&1 || (tail -20 $(ESTIMATE_DIR)/workload.log; exit 1)
	grep -qx "BENCH PASS" $(ESTIMATE_DIR)/workload.log || (tail -20 $(ESTIMATE_DIR)/workload.log; exit 1)
	$(PYTHON) scripts/vcd_activity.py $(ESTIMATE_DIR)/workload.vcd --scope $(ESTIMATE_SCOPE) --out $@
	rm -f $(ESTIMATE_DIR)/workload.vcd

# placement by default; ESTIMATE_STAGE=cts adds the clock tree
ESTIMATE_STAGE ?= place
ESTIMATE_DB = $(ESTIMATE_BUILD)/$(ESTIMATE_STAGE)/$(DESIGN).odb
$(ESTIMATE_DIR)/$(ESTIMATE_STAGE).rpt: $(ESTIMATE_DB) $(ESTIMATE_DIR)/activity.tsv scripts/power_estimate.tcl
	LAYOUT_NETLIST=none LAYOUT_SDC=$(ESTIMATE_SOURCE)/constraints/func.sdc LAYOUT_RESULTS=$(ESTIMATE_BUILD) \
	  POWER_DB=$< POWER_SDC=$(ESTIMATE_SOURCE)/constraints/func.sdc POWER_ACTIVITY=$(ESTIMATE_DIR)/activity.tsv \
	  POWER_REGISTERS=$(ESTIMATE_BUILD)/synth/registers.tsv POWER_REPORT=$@ $(PNR_RUN) scripts/power_estimate.tcl \
	  > $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).log 2>&1 || (tail -20 $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).log; exit 1)

power-estimate: $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).rpt
	@grep -h "^power:" $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).log
	@cat $<

# release 1.0's layout, built in the folder of pin-check
power-estimate-release: $(RELEASE_DIR)/Makefile
	env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) -C $(RELEASE_DIR) --no-print-directory THREADS=$(THREADS) PYTHON=$(PYTHON) \
	  $(BASE_BUILD)/$(ESTIMATE_STAGE)/$(DESIGN).odb > $(RELEASE_DIR)/$(ESTIMATE_STAGE).log 2>&1 \
	  || (tail -20 $(RELEASE_DIR)/$(ESTIMATE_STAGE).log; exit 1)
	$(MAKE) --no-print-directory power-estimate ESTIMATE_SOURCE=$(RELEASE_DIR) ESTIMATE_BUILD=$(RELEASE_DIR)/$(BASE_BUILD) \
	  ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_TEST=$(ESTIMATE_TEST)

.PHONY: power-estimate power-estimate-release

# the base and the revisions of release 1.2 stay as that release has them, layer for layer and figure for figure.
# Its layouts build from that commit in their own folder, unless COMPARE_REFERENCE names a finished build of it.
COMPARE_COMMIT := 6aecc9d
COMPARE_DIR := build/release-1.2
COMPARE_REFERENCE ?= $(COMPARE_DIR)/build
# the revisions that release 1.2 holds; later ones have nothing to be compared with
COMPARE_REVISIONS := eco1 eco2
COMPARE_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) -C $(COMPARE_DIR) --no-print-directory THREADS=$(THREADS) \
  PYTHON=$(PYTHON)

$(COMPARE_DIR)/Makefile:
	rm -rf $(COMPARE_DIR).partial
	mkdir -p $(COMPARE_DIR).partial/build
	git archive $(COMPARE_COMMIT) | tar -x -C $(COMPARE_DIR).partial
	rm -rf $(COMPARE_DIR)
	mv $(COMPARE_DIR).partial $(COMPARE_DIR)

release-layouts: | $(COMPARE_DIR)/Makefile
	$(COMPARE_MAKE) $(BASE_BUILD)/finish/$(DESIGN).gds $(BASE_BUILD)/handoff/MANIFEST.txt \
	  > $(COMPARE_DIR)/$(DESIGN).log 2>&1 || (tail -20 $(COMPARE_DIR)/$(DESIGN).log; exit 1)
	for revision in $(COMPARE_REVISIONS); do \
	  mkdir -p $(COMPARE_DIR)/build/$$revision && \
	  { $(COMPARE_MAKE) REVISION=$$revision eco-source && \
	    $(COMPARE_MAKE) REVISION=$$revision build/$$revision/finish/$(DESIGN).gds mask-changes; } \
	  > $(COMPARE_DIR)/$$revision.log 2>&1 || { tail -20 $(COMPARE_DIR)/$$revision.log; exit 1; }; \
	done

# this work tree's layouts, each rebuilt where its stamps say so
compare-layouts: $(BASE_BUILD)/finish/$(DESIGN).gds $(BASE_BUILD)/handoff/MANIFEST.txt
	for revision in $(COMPARE_REVISIONS); do \
	  mkdir -p build/$$revision && \
	  $(MAKE) --no-print-directory REVISION=$$revision eco-source && \
	  $(MAKE) --no-print-directory REVISION=$$revision build/$$revision/finish/$(DESIGN).gds mask-changes || exit 1; \
	done

release-compare: compare-layouts $(if $(filter $(COMPARE_DIR)/build,$(COMPARE_REFERENCE)),release-layouts)
	status=0; \
	$(KLAYOUT_PYTHON) scripts/compare_gds.py $(COMPARE_REFERENCE)/$(DESIGN)/finish/$(DESIGN).gds \
	  $(BASE_BUILD)/finish/$(DESIGN).gds --name "$(DESIGN) GDS" --threads $(THREADS) || status=1; \
	for revision in $(COMPARE_REVISIONS); do \
	  $(KLAYOUT_PYTHON) scripts/compare_gds.py $(COMPARE_REFERENCE)/$$revision/finish/$(DESIGN).gds \
	    build/$$revision/finish/$(DESIGN).gds --name "$$revision GDS" --threads $(THREADS) || status=1; \
	  $(PYTHON) scripts/compare_revision.py $(COMPARE_REFERENCE)/$$revision build/$$revision --name $$revision \
	    || status=1; \
	done; \
	verdict=$$(test $$status -eq 0 && echo PASS || echo FAIL); \
	echo "release-compare: $$verdict against $(COMPARE_REFERENCE), release 1.2 at commit $(COMPARE_COMMIT)"; \
	exit $$status

.PHONY: release-layouts compare-layouts release-compare

# reference model and script tests; those of the capture check run a small netlist in the simulator
model-tests:
	SCAN_SIM_RUN='$(SCAN_SIM_RUN)' SCAN_SOLVER='$(SCAN_SOLVER)' $(PYTHON) -m pytest -q -p no:cacheprovider tests/model tests/eco \
	  tests/supply tests/pins tests/excerpts tests/power tests/clock_tree tests/spares tests/memory tests/gds tests/scan_capture

# proofs of the redundant mutants; a prove task takes two threads
formal:
	rm -rf build/formal
	THREADS=$(THREADS) sh tests/formal/run.sh build/formal

early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out build/signoff-early -j $(THREADS)

targets: $(BUILD)/place/$(DESIGN).odb
	@test -f $(TARGET_CHECK) || (echo "no floorplan and scan target check $(TARGET_CHECK) yet"; exit 1)
	$(PYTHON) $(TARGET_CHECK) $(BUILD)

ci:
	$(PYTHON) scripts/ci.py

# The four levels are judged two at a time, in two slots, since three sign-off runs in DRC at once took the
# machine's whole memory. The first slot judges the base and then eco2; the second builds the revisions' layouts
# in their order (eco3 starts from eco2's) and then judges eco1 and eco3. eco2's sign-off waits for the layouts,
# so that no layout is built by two make calls at once. The seed regression runs beside both. Each run's output
# goes to build/signoff-logs, with the machine's memory in use over the whole run, which must stay within
# MEMORY_LIMIT_GIB.
SIGNOFF_SEED_JOBS ?= 3
MEMORY_LIMIT_GIB ?= 42
SIGNOFF_LOGS := build/signoff-logs
REVISION_MAKE = $(MAKE) --no-print-directory REVISION=$(1) $(2) >> $(SIGNOFF_LOGS)/$(1).log 2>&1
signoff: $(BUILD)/finish/$(DESIGN).gds $(BUILD)/equiv/passed $(BUILD)/floorplan/power_sources.toml scan-sim-final \
  scan-capture-final scan-enable-timing xcheck
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision eco-source > $(SIGNOFF_LOGS)/$$revision.source.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/memory_use.py --out $(SIGNOFF_LOGS)/memory.tsv & monitor=$$!; \
	status=0; \
	((signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) && $(MAKE) --no-print-directory hold-paths \
	   && $(MAKE) --no-print-directory ring-input-hold) \
	  > $(SIGNOFF_LOGS)/$(DESIGN).log 2>&1; base=$$?; \
	 while [ ! -e $(SIGNOFF_LOGS)/layouts.done ]; do sleep 20; done; \
	 grep -qx passed $(SIGNOFF_LOGS)/layouts.done || exit 1; \
	 $(call REVISION_MAKE,eco2,signoff-revision) || exit 1; \
	 exit $$base) & pids=$$!; \
	($(call REVISION_MAKE,eco1,revision-layout) && $(call REVISION_MAKE,eco2,revision-layout) && \
	 $(call REVISION_MAKE,eco3,revision-layout); layouts=$$?; \
	 if [ $$layouts -eq 0 ]; then echo passed; else echo failed; fi > $(SIGNOFF_LOGS)/layouts.done; \
	 test $$layouts -eq 0 || exit 1; \
	 $(call REVISION_MAKE,eco1,signoff-revision); eco1=$$?; \
	 $(call REVISION_MAKE,eco3,signoff-revision) || exit 1; \
	 exit $$eco1) & pids="$$pids $$!"; \
	$(SEED_REGRESSION) --jobs $(SIGNOFF_SEED_JOBS) > $(SIGNOFF_LOGS)/seeds.log 2>&1 & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	kill $$monitor; wait $$monitor; \
	cat $(SIGNOFF_LOGS)/seeds.log; \
	$(PYTHON) scripts/memory_use.py --summary $(SIGNOFF_LOGS)/memory.tsv --limit $(MEMORY_LIMIT_GIB) || status=1; \
	for name in $(DESIGN) $(REVISIONS); do \
	  echo "$$name: $$(grep -h -E '^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)' $(SIGNOFF_LOGS)/$$name.log || echo 'no verdict, see $(SIGNOFF_LOGS)/'$$name.log)"; \
	done; \
	exit $$status

# a revision's layout and what its sign-off reads of it
revision-layout: $(BUILD)/finish/$(DESIGN).gds $(BUILD)/handoff/MANIFEST.txt $(BUILD)/route/frozen.toml

# a revision's sign-off; its sources must have been copied by eco-source first
signoff-revision: $(BUILD)/finish/$(DESIGN).gds $(BUILD)/equiv/passed scan-sim-final scan-capture-final scan-enable-timing \
  xcheck \
  $(BUILD)/finish/clock_targets_met $(BUILD)/finish/gds_checked hold-paths $(BUILD)/route/frozen.toml \
  $(BASE_BUILD)/floorplan/power_sources.toml $(BUILD)/finish/supply_checked $(BUILD)/finish/clock_tree.txt $(MASK_CHANGES) \
  $(if $(START_$(REVISION)),$(BUILD)/route/spares_left.txt)
	signoff run signoff/$(DESIGN)_$(REVISION).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD) build/signoff-ci build/signoff-early build/signoff/$(DESIGN)
