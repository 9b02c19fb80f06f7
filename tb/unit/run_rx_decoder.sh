#!/bin/sh
# usage: tb/unit/run_rx_decoder.sh [build folder] [seed]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/rx_decoder}
seed=${2:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --x-initial unique --x-assign unique \
  --top-module rx_decoder_tb --Mdir obj \
  "$root/rtl/chiloe_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_2p.sv" \
  "$root/rtl/gf_mul.sv" \
  "$root/rtl/gf_mul_const.sv" \
  "$root/rtl/gf_inverse.sv" \
  "$root/rtl/rx_framer.sv" \
  "$root/rtl/rx_syndrome.sv" \
  "$root/rtl/rx_schedule.sv" \
  "$root/rtl/rx_key_solver.sv" \
  "$root/rtl/rx_root_search.sv" \
  "$root/rtl/rx_solver.sv" \
  "$root/rtl/rx_locator_table.sv" \
  "$root/rtl/rx_lane_corrector.sv" \
  "$root/rtl/rx_output.sv" \
  "$root/rtl/rx_decoder.sv" \
  "$root/tb/unit/rx_decoder_tb.sv" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" \
  -v "$cells/sg13g2_stdcell.v" \
  > verilate.log 2>&1 || { tail -40 verilate.log; exit 1; }

run() {
  ./obj/Vrx_decoder_tb +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" "$@" > case.log 2>&1 || true
  cat case.log >> run.log
  grep -E '^(test|jump|BENCH)' case.log
  grep -qx 'BENCH PASS' case.log
}

: > run.log
status=0
run +test=correct || status=1
run +test=uncorrectable || status=1
run +test=lock || status=1
run +test=flywheel || status=1
run +test=reset || status=1
# upstream back within the first group after the lock loss (239 cuts the group at its last word),
# at the group boundary and in later groups
for jump in 1 110 235 238 239 240 241 1300 2399; do
  run +test=restart +jump=$jump || status=1
done
run +test=restart || status=1
exit $status
