#!/bin/sh
# usage: tb/unit/run_mailbox_tx.sh [build folder] [seed] [simulator command]
# A simulator command replaces Verilator, with {files}, {top} and {seed} in it standing for the
# file list, the top module and the seed.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/mailbox_tx}
seed=${2:-1}
run=${3:-}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
cd "$build"

# sources
for file in rtl/chiloe_pkg.sv rtl/clock_gate.sv rtl/tx_encoder.sv rtl/ring_tx.sv rtl/mailbox_tx.sv \
  tb/unit/mailbox_tx_tb.sv; do
  echo "$root/$file"
done > files.f
echo "$cells/sg13g2_udp.v" >> files.f
echo "-v $cells/sg13g2_stdcell.v" >> files.f

# the run's own status decides, which a pipe into tee would hide
status=0
if [ -n "$run" ]; then
  command=$(printf '%s\n' "$run" | sed -e "s|{files}|$build/files.f|g" -e "s|{top}|mailbox_tx_tb|g" -e "s|{seed}|$seed|g")
  sh -c "$command +seed=$seed" > run.log 2>&1 || status=$?
  cat run.log
  exit $status
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module mailbox_tx_tb --Mdir obj \
  -f files.f \
  > verilate.log 2>&1 || { tail -40 verilate.log; exit 1; }

./obj/Vmailbox_tx_tb +seed="$seed" > run.log 2>&1 || status=$?
cat run.log
exit $status
