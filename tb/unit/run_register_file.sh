#!/bin/sh
# usage: tb/unit/run_register_file.sh [build folder] [seed]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/register_file}
seed=${2:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module register_file_tb --Mdir obj \
  "$root/rtl/chiloe_pkg.sv" \
  "$root/rtl/sync_bit.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/line_init.sv" \
  "$root/rtl/apb_slave.sv" \
  "$root/rtl/regs_access.sv" \
  "$root/rtl/regs_bank.sv" \
  "$root/rtl/regs_counters.sv" \
  "$root/rtl/mailbox_tx.sv" \
  "$root/rtl/mailbox_rx.sv" \
  "$root/rtl/register_file.sv" \
  "$root/tb/unit/table_stand_in.sv" \
  "$root/tb/unit/register_file_tb.sv" \
  "$cells/sg13g2_udp.v" \
  -v "$cells/sg13g2_stdcell.v" \
  > verilate.log 2>&1 || { tail -40 verilate.log; exit 1; }

# the run's own status decides, which a pipe into tee would hide
status=0
./obj/Vregister_file_tb +verilator+rand+reset+2 +verilator+seed+"$seed" > run.log 2>&1 || status=$?
cat run.log
exit $status
