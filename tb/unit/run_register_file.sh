#!/bin/sh
# usage: tb/unit/run_register_file.sh [build folder] [seed] [simulator command]
# A simulator command replaces Verilator, with {files}, {top} and {seed} in it standing for the
# file list, the top module and the seed.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/register_file}
seed=${2:-1}
run=${3:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
cd "$build"

# sources
for file in rtl/chiloe_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/line_init.sv \
  rtl/apb_slave.sv rtl/regs_access.sv rtl/regs_bank.sv rtl/regs_counters.sv rtl/mailbox_tx.sv \
  rtl/mailbox_rx.sv rtl/register_file.sv tb/unit/table_stand_in.sv tb/unit/register_file_tb.sv; do
  echo "$root/$file"
done > files.f
echo "$cells/sg13g2_udp.v" >> files.f
echo "-v $cells/sg13g2_stdcell.v" >> files.f

# the run's own status decides, which a pipe into tee would hide
status=0
if [ -n "$run" ]; then
  command=$(printf '%s\n' "$run" | sed -e "s|{files}|$build/files.f|g" -e "s|{top}|register_file_tb|g" -e "s|{seed}|$seed|g")
  sh -c "$command" > run.log 2>&1 || status=$?
  cat run.log
  exit $status
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module register_file_tb --Mdir obj \
  -f files.f \
  > verilate.log 2>&1 || { tail -40 verilate.log; exit 1; }

./obj/Vregister_file_tb +verilator+rand+reset+2 +verilator+seed+"$seed" > run.log 2>&1 || status=$?
cat run.log
exit $status
