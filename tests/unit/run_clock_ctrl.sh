#!/bin/bash
# Build and run the clock and reset control testbench with Verilator and the kit cell models
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=${BUILD_DIR:-$here/../../build/unit}/clock_ctrl
mkdir -p "$work"

echo "run_clock_ctrl: building in $work"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module clock_ctrl_tb -Mdir "$work/obj" \
  "$here/clock_ctrl_tb.sv" "$rtl/clock_ctrl.sv" "$rtl/clock_mux.sv" "$rtl/reset_mux.sv" "$rtl/reset_sync.sv" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; echo "run_clock_ctrl: FAIL, build failed"; exit 1; }

echo "run_clock_ctrl: running"
if ! timeout 300 "$work/obj/Vclock_ctrl_tb" | tee "$work/run.log"; then
  echo "run_clock_ctrl: FAIL, simulation crashed or timed out"
  exit 1
fi

if ! grep -q "^clock_ctrl: PASS" "$work/run.log"; then
  echo "run_clock_ctrl: FAIL"
  exit 1
fi
echo "run_clock_ctrl: PASS"
