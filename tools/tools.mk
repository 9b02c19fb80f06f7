# synthesis
SYNTH_RUN = gatesyn tools/synthesize.tcl
SYNTH_SCRIPT = tools/synthesize.tcl

# place and route, timing checks on its databases
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# equivalence of the last netlist against the rtl
EQUIV_RUN = $(PYTHON) tools/equivalence.py
EQUIV_SCRIPT = tools/equivalence.py

# simulation
SIM_RUN = poppy sim
include tools/scan.mk
include tools/xcheck.mk
