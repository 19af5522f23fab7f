#!/bin/bash
# Build and run the lane loopback testbench with Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${BENCH_RTL:-$here/../../rtl}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${BUILD_DIR:-$here/../../build/unit}/lane
mkdir -p "$work"

for file in "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || { echo "run_lane: FAIL, missing $file"; exit 1; }
done

echo "run_lane: building in $work"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module lane_loopback_tb -Mdir "$work/obj" \
  "$here/lane_loopback_tb.sv" \
  "$rtl/sfr_lane.sv" "$rtl/lane_tx.sv" "$rtl/lane_rx.sv" "$rtl/lane_start.sv" \
  "$rtl/sram_2p_256x32.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/ddr_in.sv" "$rtl/ddr_out.sv" \
  "$rtl/enc_8b10b.sv" "$rtl/dec_8b10b.sv" "$rtl/crc8.sv" "$rtl/crc16.sv" \
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; echo "run_lane: FAIL, build failed"; exit 1; }

echo "run_lane: running"
if ! timeout 1800 "$work/obj/Vlane_loopback_tb" | tee "$work/run.log"; then
  echo "run_lane: FAIL, simulation crashed or timed out"
  exit 1
fi

summary=$(grep "^lane_loopback: .* passed, .* failed" "$work/run.log" || true)
if [ -z "$summary" ]; then
  echo "run_lane: FAIL, no summary line"
  exit 1
fi
if ! echo "$summary" | grep -q " 0 failed"; then
  echo "run_lane: FAIL"
  exit 1
fi
echo "run_lane: PASS"
