#!/usr/bin/env bash
# Build and run the slice testbench

set -u
cd "$(dirname "$0")/../.."

build=${SLICE_BENCH_BUILD:-build/slice_bench}
mkdir -p "$build"

# Runs, as in the extra bench of the slice's sign-off
runs=(
  "+test=frames +seed=1"
  "+test=frames +seed=2"
  "+test=overrun"
  "+test=saturate"
  "+test=reset"
  "+test=slow_load"
)

# Build with the slice RTL, the macro and cell models and the bench
echo "Building xsp_slice_tb in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
    --top-module xsp_slice_tb -Mdir "$build/obj" -o xsp_slice_tb \
    rtl/common/xsp_pkg.sv rtl/common/xsp_clock_gate.sv rtl/common/xsp_sram_256x32.sv rtl/common/xsp_sram_256x64.sv \
    rtl/slice/*.sv tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v tb/models/asap7_cells.v \
    tests/slice/xsp_slice_tb.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "Build failed, see $build/build.log"
  exit 1
fi

# Run each entry and judge it by its last line
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ +seed=/_/')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/xsp_slice_tb" $run +period_ns=1.0 +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf "%-12s PASS  %5.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-12s FAIL  %5.1f s  (%s)\n" "$name" "$seconds" "$log"
    grep -m 5 "ERROR" "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
