# scan shift simulation and capture check: cell models without delays, then the testbench of scripts/scan_shift.py or
# scripts/scan_capture.py in four states
CELL_MODELS = gatesyn models $(foreach lib,$(1),--lib $(lib)) -o $(2)
SCAN_SIM_RUN = $(SIM_RUN) -f {files} --top {top} --threads $(THREADS) --build-threads $(THREADS)
