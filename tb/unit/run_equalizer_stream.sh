#!/bin/sh
# usage: tb/unit/run_equalizer_stream.sh [build folder] [seed]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/equalizer_stream}
seed=${2:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --x-initial unique --x-assign unique \
  --top-module equalizer_stream_tb --Mdir obj \
  "$root/rtl/chiloe_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_1p.sv" \
  "$root/rtl/line_init.sv" \
  "$root/rtl/equalizer.sv" \
  "$root/tb/unit/equalizer_stream_tb.sv" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" \
  -v "$cells/sg13g2_stdcell.v" \
  > verilate.log 2>&1 || { tail -40 verilate.log; exit 1; }

run() {
  ./obj/Vequalizer_stream_tb +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" "$@" > case.log
  cat case.log >> run.log
  grep -E '^(RESULT|ERROR|PASS|FAIL)' case.log
  grep -q '^PASS' case.log
}

: > run.log
status=0

# the first slots of the table dropped with one delay, one channel after another
for delay in 0 6 7; do
  for slots in 1886 1888 1950 2048; do
    run +slots=$slots +delay=$delay +frames=320 || status=1
  done
done
run +slots=2048 +delay=-1 +frames=320 || status=1

# every dropped word in channels 4k, which share a bank, and all in channel 0
for delay in 0 3 6 -1; do
  run +slots=2048 +delay=$delay +channels=quarter +frames=64 || status=1
done
run +slots=2048 +delay=-1 +channels=one +frames=64 || status=1

# a new table every frame, each word checked, with a hold of the timeline and a stop
run +table=random +slots=1024 +frames=64 +hold_frame=65540 +hold=700 || status=1
run +table=random +slots=2048 +frames=64 +stop_frame=65550 || status=1
run +slots=2048 +delay=0 +channels=quarter +frames=40 +stop_frame=65545 || status=1

# a slow port, and one that stalls across a frame boundary, where streams may be cut
run +table=random +slots=400 +frames=64 +ready=60 || status=1
run +table=random +slots=2048 +frames=64 +ready=90 +stall_frame=65540 +stall=2600 || status=1
run +slots=2048 +delay=-1 +channels=quarter +frames=64 +ready=80 +stall_frame=65545 +stall=2000 || status=1
exit $status
