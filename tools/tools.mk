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
# one bench run of the seed regression, with its build also held to one thread, and with the bench's checks on
# signals inside the rtl
SEED_SIM_RUN = $(SIM_RUN) -f {files} $(XCHECK_MODELS) -nospecify +define+RTL_HIERARCHY --top {top} --threads 1 --build-threads 1 \
  {plusargs}
# one unit bench run: file list, top, seed
UNIT_SIM_RUN = $(SIM_RUN) -f {files} --timescale 1ns/1ps -nospecify --top {top} --seed {seed} --threads $(THREADS) \
  --build-threads $(THREADS)
include tools/scan.mk
include tools/xcheck.mk
# one bench run with a value-change dump of the whole design, arrays included: files, top, plusargs, dump
DUMP_SIM_RUN = $(SIM_RUN) $(1) $(XCHECK_MODELS) -nospecify --top $(2) --threads $(THREADS) --build-threads $(THREADS) \
  $(3) +vcd_arrays -vcd $(4)
