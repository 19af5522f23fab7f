#!/usr/bin/env bash
# Edge-case chip testbench: build with Verilator, run every test

set -u
cd "$(dirname "$0")/.."

# BENCH_BUILD and BENCH_RTL point the build and the design sources elsewhere, BENCH_JOBS and
# BENCH_OPT set the C++ build
build=${BENCH_BUILD:-build/t2_edge}
rtl=${BENCH_RTL:-rtl}
jobs=${BENCH_JOBS:-3}
opt=${BENCH_OPT:--O1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period_ns=8.47

tests=(
  "+test=registers"
  "+test=frames"
  "+test=replay"
  "+test=lanes"
  "+test=release"
  "+test=interrupt"
  "+test=tx_reset"
  "+test=core_release"
  "+test=test_reset"
  "+test=alternate_form"
  "+test=hold_stall"
  "+test=hold_credit"
  "+test=rearm_stall"
  "+test=double_discard"
  "+test=far_wait_entry"
  "+test=lost_window"
  "+test=rearm_ahead"
  "+test=rate_credit"
  "+test=credit_exact"
  "+test=scan_enable"
  "+test=spi_reset"
  "+test=first_comma"
  "+test=resend_answers"
  "+test=link_reset_entry"
  "+test=expiry_ignored"
)

# Select tests by name on the command line
if [ $# -gt 0 ]; then
  tests=()
  for name in "$@"; do
    tests+=("+test=$name")
  done
fi

files=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$rtl"/*.sv
  tb/sfr_link_pkg.sv
  tb/sfr_scoreboard_pkg.sv
  tb/sfr_partner_pkg.sv
  tb/link_partner.sv
  tb/spi_master.sv
  tb/dulnain_edge_tb.sv
)

# Build
mkdir -p "$build"
echo "building dulnain_edge_tb into $build"
if ! verilator --binary --timing --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
    --top-module dulnain_edge_tb --Mdir "$build/obj" -MAKEFLAGS "OPT_FAST=$opt" -MAKEFLAGS "OPT_GLOBAL=$opt" "${files[@]}" > "$build/build.log" 2>&1; then
  grep -A4 "%Error" "$build/build.log" | head -40
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

# Run
passed=0
failed=0
for args in "${tests[@]}"; do
  name=${args#+test=}
  log="$build/$name.log"
  echo "running $args"
  start=$(date +%s.%N)
  "$build/obj/Vdulnain_edge_tb" $args "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E "phase|FAIL" "$log" | sed 's/^/  /'
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "$name passed in ${seconds} s"
    passed=$((passed + 1))
  else
    echo "$name failed in ${seconds} s, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
