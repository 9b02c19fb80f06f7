#!/bin/sh
# usage: tb/unit/run_deskew_equalizer.sh [build folder] [seed]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/deskew_equalizer}
seed=${2:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --x-initial unique --x-assign unique \
  --top-module deskew_equalizer_tb --Mdir obj \
  "$root/rtl/chiloe_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_1p.sv" \
  "$root/rtl/sram_2p.sv" \
  "$root/rtl/line_init.sv" \
  "$root/rtl/merge_select.sv" \
  "$root/rtl/deskew_ring.sv" \
  "$root/rtl/deskew_lead.sv" \
  "$root/rtl/deskew_merge.sv" \
  "$root/rtl/equalizer.sv" \
  "$root/tb/unit/deskew_equalizer_tb.sv" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" \
  -v "$cells/sg13g2_stdcell.v" \
  > verilate.log 2>&1 || { tail -40 verilate.log; exit 1; }

# path differences of 0, 4 us (461 cycles) and 8.9 us (1,025 cycles) each way, and both sides of the 1,047-cycle limit
# a ring that comes up just ahead of the timeline, down to a lead of 1 word, joins or takes over with its first frame
run() {
  ./obj/Vdeskew_equalizer_tb +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" "$@" > case.log
  cat case.log >> run.log
  grep -E '^(RESULT|ERROR|PASS|FAIL)' case.log
  grep -q '^PASS' case.log
}

: > run.log
status=0
run +scenario=skew +skew_a=0 +skew_b=0 || status=1
run +scenario=skew +skew_a=3 +skew_b=0 || status=1
run +scenario=skew +skew_a=0 +skew_b=3 || status=1
run +scenario=skew +skew_a=0 +skew_b=300 || status=1
run +scenario=skew +skew_a=461 +skew_b=0 || status=1
run +scenario=skew +skew_a=0 +skew_b=461 || status=1
run +scenario=skew +skew_a=1025 +skew_b=0 || status=1
run +scenario=skew +skew_a=0 +skew_b=1025 || status=1
run +scenario=skew +skew_a=1047 +skew_b=0 || status=1
run +scenario=skew +skew_a=0 +skew_b=1048 || status=1
run +scenario=skew +skew_a=1048 +skew_b=0 || status=1
run +scenario=reference_loss +skew_a=0 +skew_b=461 || status=1
run +scenario=reference_loss +skew_a=0 +skew_b=1025 || status=1
run +scenario=reference_loss +skew_a=1025 +skew_b=0 +lost=0 || status=1
run +scenario=reference_loss +skew_a=0 +skew_b=461 +return=761 || status=1
run +scenario=reference_loss +skew_a=461 +skew_b=0 +lost=0 +return=761 || status=1
run +scenario=reference_loss +skew_a=0 +skew_b=461 +return=1200 || status=1
run +scenario=late_lock +skew_a=0 +skew_b=461 || status=1
run +scenario=late_lock +skew_a=461 +skew_b=0 || status=1
run +scenario=late_lock +skew_a=461 +skew_b=0 +lost=0 || status=1
run +scenario=late_lock +skew_a=0 +skew_b=7 || status=1
run +scenario=late_lock +skew_a=0 +skew_b=8 || status=1
run +scenario=late_lock +skew_a=100 +skew_b=0 || status=1
run +scenario=takeover +skew_a=100 +skew_b=0 || status=1
run +scenario=takeover +skew_a=7 +skew_b=0 +lost=0 || status=1
run +scenario=takeover +skew_a=0 +skew_b=461 || status=1
run +scenario=idle +skew_a=0 +skew_b=0 || status=1
run +scenario=idle +skew_a=1025 +skew_b=0 || status=1
run +scenario=idle_only +skew_a=0 +skew_b=300 || status=1
run +scenario=restart +skew_a=0 +skew_b=461 || status=1
run +scenario=counter_jump +skew_a=2296 +skew_b=0 || status=1
run +scenario=skew +skew_a=0 +skew_b=461 +dense=0 || status=1
run +scenario=skew +skew_a=0 +skew_b=461 +dense=7 || status=1
run +scenario=backpressure +skew_a=461 +skew_b=0 || status=1
exit $status
