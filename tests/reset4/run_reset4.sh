#!/usr/bin/env bash
# Four-state reset simulation of the RTL, or of the newest netlists with --netlist

set -u
cd "$(dirname "$0")/../.."
. tests/design.sh
build=build/verif/reset4
rtl=rtl

# Drop one reset in a copy of the RTL for the check's own test
if [ "${1:-}" = "--bad" ]; then
  build=build/verif/reset4_bad
  rm -rf "$build"
  mkdir -p "$build"
  cp -rL rtl "$build/rtl"
  rtl=$build/rtl
  sed -i '0,/overrun <= 1.b0;/{/overrun <= 1.b0;/d}' "$rtl/slice/xsp_slice_status.sv"
  echo "Reset of the overrun flag removed in $rtl/slice/xsp_slice_status.sv"
fi
netlist=0
if [ "${1:-}" = "--netlist" ]; then
  netlist=1
  build=build/verif/reset4_netlist
fi
mkdir -p "$build"

# Netlists of both levels with the kit's cell models, in place of the RTL
if [ "$netlist" -eq 1 ]; then
  top=$(tests/netlist.sh top newest) || { echo "no top netlist"; echo "0 passed, 1 failed"; exit 1; }
  slice=$(tests/netlist.sh slice newest) || { echo "no slice netlist"; echo "0 passed, 1 failed"; exit 1; }
  tests/cell_models.sh "$build/cells" > /dev/null || { echo "no cell models"; echo "0 passed, 1 failed"; exit 1; }
  echo "Netlists $top and $slice"
fi

# Bench settings of the design, checked against the top netlist
header=$build/bench_design.svh
if ! bench_header "$header" || { [ "$netlist" -eq 1 ] && ! bench_matches "$header" "$top"; }; then
  echo "no bench settings for $design"
  echo "0 passed, 1 failed"
  exit 1
fi

# File list: the RTL or the netlists, the cell and macro models and the bench
{
  echo "+incdir+tb"
  echo "$header"
  if [ "$netlist" -eq 1 ]; then
    echo "$top"
    echo "$slice"
    for file in "$build"/cells/*.v tb/models/fakeram*.v; do
      echo "-v $file"
    done
  else
    echo "$rtl/common/xsp_pkg.sv"
    for file in "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv; do
      [ "$file" = "$rtl/common/xsp_pkg.sv" ] || echo "$file"
    done
    for file in tb/models/*.v; do
      echo "-v $file"
    done
  fi
  echo tb/xsp_bench_if.sv
  echo tests/reset4/reset4_tb.sv
} > "$build/files.f"

# The RTL runs once from unknown values. The netlists run from random starts
# of the top's flops, because a netlist keeps an unknown in the power request
# register, which no reset clears, where the RTL's if statements resolve it.
if [ "$netlist" -eq 1 ]; then
  starts="1 2 3 4"
else
  starts="x"
fi
passed=0
failed=0
for start in $starts; do
  log=$build/reset4_$start.log
  if [ "$start" = x ]; then
    echo "Simulating reset4_tb in four states from $build/files.f"
    $SIM_CMD reset4_tb -f "$build/files.f" ${BENCH_PERIOD_NS:++period_ns=$BENCH_PERIOD_NS} > "$log" 2>&1
  else
    echo "Simulating reset4_tb on the netlists from random start $start"
    $SIM_CMD reset4_tb --netlist --random-start "$start" "$design" -f "$build/files.f" ${BENCH_PERIOD_NS:++period_ns=$BENCH_PERIOD_NS} > "$log" 2>&1
  fi
  status=$?
  grep -E "^\[.*\] (both|power-up|rst_|checked|ERROR)" "$log" | head -30
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "reset4 start $start PASS"
    passed=$((passed + 1))
  else
    echo "reset4 start $start FAIL, see $log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
