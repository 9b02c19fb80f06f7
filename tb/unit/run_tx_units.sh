#!/usr/bin/env bash
# usage: run_tx_units.sh BUILD_DIR [TESTBENCH...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:?build directory}")
shift
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tx_encoder_tb slot_table_tb local_in_tb tx_ring_tb)
fi

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
  -v "$cells/sg13g2_stdcell.v"
)
sources=(
  "$root/rtl/chiloe_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_1p.sv"
  "$root/rtl/sram_2p.sv"
  "$root/rtl/tx_encoder.sv"
  "$root/rtl/ring_tx.sv"
  "$root/rtl/slot_table.sv"
  "$root/rtl/local_in.sv"
  "$root/rtl/mailbox_tx.sv"
  "$root/tb/unit/tx_code_pkg.sv"
)

failed=0
for bench in "${benches[@]}"; do
  work="$build/$bench"
  mkdir -p "$work"
  verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --top-module "$bench" -Mdir "$work/obj" \
    "${models[@]}" "${sources[@]}" "$root/tb/unit/$bench.sv" > "$work/build.log" 2>&1 || {
      echo "$bench: build failed, see $work/build.log"
      failed=1
      continue
    }
  if "$work/obj/V$bench" > "$work/run.log" 2>&1; then
    grep -E "^$bench:" "$work/run.log" || true
  else
    grep -E "^$bench:|FAIL" "$work/run.log" | head -20 || true
    echo "$bench: run failed, see $work/run.log"
    failed=1
  fi
done
exit $failed
