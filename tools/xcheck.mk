# four-state run of the testbench: no control output may be unknown once reset has acted
SIM_RUN ?= poppy sim
XCHECK_DIR ?= build/tb/xcheck
XCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS = $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                -v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XCHECK_FILES = $(shell python3 -c 'import json; d = json.load(open("$(or $(DESIGN_JSON),design.json)")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(SIM_RUN) $(XCHECK_FILES) $(XCHECK_MODELS) -nospecify --top chiloe_fmx_tb --threads $(or $(THREADS),4) --build-threads $(or $(THREADS),4) \
	  +test=xcheck +seed=1 +period_ns=8.68 > $(XCHECK_DIR)/xcheck.log 2>&1 || (tail -20 $(XCHECK_DIR)/xcheck.log; exit 1)
	grep -qx "BENCH PASS" $(XCHECK_DIR)/xcheck.log && ! grep -q "BENCH FAIL" $(XCHECK_DIR)/xcheck.log || (tail -20 $(XCHECK_DIR)/xcheck.log; exit 1)
