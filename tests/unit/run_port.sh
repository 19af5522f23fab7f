#!/bin/bash
# Build and run the port and router testbench at every window size
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${BENCH_RTL:-$here/../../rtl}
work=${BUILD_DIR:-$here/../../build/unit}/port
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
windows=${WINDOWS:-16 32 48 64}
mkdir -p "$work"

total_passed=0
total_failed=0
for window in $windows; do
  echo "run_port: building RESEQ_WINDOW=$window in $work/w$window"
  verilator --binary --timing -j 2 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module port_tb -GRESEQ_WINDOW="$window" -Mdir "$work/w$window" \
    "$here/port_tb.sv" "$here/sfr_lane_standin.sv" \
    "$rtl/sfr_port.sv" "$rtl/distributor.sv" "$rtl/reseq.sv" "$rtl/router.sv" "$rtl/vcq.sv" \
    "$rtl/sram_2p_256x32.sv" "$rtl/sram_2p_512x32.sv" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/w$window.build.log" 2>&1 \
    || { tail -40 "$work/w$window.build.log"; echo "run_port: FAIL, build failed at RESEQ_WINDOW=$window"; exit 1; }

  echo "run_port: running RESEQ_WINDOW=$window"
  "$work/w$window/Vport_tb" +verilator+seed+"$window" | tee "$work/w$window.run.log"

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/w$window.run.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "run_port: FAIL, no summary at RESEQ_WINDOW=$window"
    exit 1
  fi
  total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "run_port: all window sizes"
echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
