#!/usr/bin/env bash
# Build and run the top-level testbench

set -u
cd "$(dirname "$0")/.."

# Design: the full size (top) unless BENCH_DESIGN=duo gives the two-slice derivative
design=${BENCH_DESIGN:-top}
case "$design" in
  top)
    bench=xsp_tb
    build=${BENCH_BUILD:-build/bench}
    ;;
  duo)
    bench=xsp_duo_tb
    build=${BENCH_BUILD:-build/bench_duo}
    ;;
  *)
    echo "BENCH_DESIGN=$design: no such design (top, duo)"
    exit 1
    ;;
esac
rtl=${BENCH_RTL:-rtl}
mkdir -p "$build"

# Runs, one plusargs entry each
runs=(
  "+test=workload"
  "+test=power_cycle"
  "+test=power_on +seed=17 +verilator+rand+reset+1"
  "+test=reset_reg"
  "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
  "+test=protocol"
  "+test=host"
  "+test=saturate"
  "+test=pwr_loss"
  "+test=cases"
  "+test=constant"
  "+test=dump_edge"
  "+test=frame_loss"
  "+test=clamps"
)
# Run at the speed grade's period, 1.0 ns unless BENCH_PERIOD_NS gives another
period_ns=${BENCH_PERIOD_NS:-1.0}

# File list: the package first, then the RTL, the cell and macro models and the bench
if [ ! -f "$rtl/common/xsp_pkg.sv" ]; then
  echo "No RTL in $rtl"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
files=("$rtl/common/xsp_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv; do
  if [ "$file" != "$rtl/common/xsp_pkg.sv" ]; then
    files+=("$file")
  fi
done
files+=(tb/models/*.v tb/xsp_bench_if.sv "tb/$bench.sv")

# Build
echo "Building $bench from $rtl in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps -Itb +define+XSP_RTL_PROBES \
    --top-module "$bench" -Mdir "$build/obj" -o "$bench" "${files[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "Build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
end=$(date +%s.%N)
printf "Built in %.1f s\n" "$(echo "$end - $start" | bc)"

# Run each entry and judge it by its last BENCH line
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | cut -d' ' -f1 | sed 's/^+test=//')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/$bench" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 | cut -d' ' -f2 | tr -d ':')
  if [ "$status" -eq 0 ] && [ "$verdict" = PASS ] && ! grep -q -E "^BENCH FAIL|%Error" "$log"; then
    passed=$((passed + 1))
    printf "%-12s PASS  %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-12s FAIL  %6.1f s  (%s)\n" "$name" "$seconds" "$log"
    grep -m 5 "ERROR" "$log" | sed 's/^/    /'
  fi
done
printf "All runs took %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
