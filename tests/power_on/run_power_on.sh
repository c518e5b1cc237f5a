#!/usr/bin/env bash
# Power-on case on the netlists

set -u
cd "$(dirname "$0")/../.."
. tests/design.sh

build=${POWER_ON_BUILD:-build/verif/power_on}
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi
mkdir -p "$build"

setup_failed() {
  echo "$1"
  echo "power_on     FAIL"
  echo "0 passed, 1 failed"
  exit 1
}

# Take the netlists given, else the newest of each level
if [ -n "${TOP_NETLIST:-}" ]; then
  top=$TOP_NETLIST
else
  top=$(tests/netlist.sh top newest) || setup_failed "no top netlist"
fi
if [ -n "${SLICE_NETLIST:-}" ]; then
  slice=$SLICE_NETLIST
else
  slice=$(tests/netlist.sh slice newest) || setup_failed "no slice netlist"
fi
for netlist in "$top" "$slice"; do
  [ -f "$netlist" ] || setup_failed "no netlist $netlist"
done
echo "Power-on case on $top and $slice"

# Bench settings of the design, checked against the top netlist
header="$build/bench_design.svh"
bench_header "$header" && bench_matches "$header" "$top" || setup_failed "no bench settings for $design"

# Find the request register and the acknowledge synchronizer flops, with their output pin
find_cell() {
  awk -v pattern="$1" '
    open == 0 && NF >= 2 {
      name = $2
      sub(/^\\/, "", name)
      if (name ~ pattern) {
        open = 1
        cell = $1
        instance = $2
        pins = ""
      }
    }
    open == 1 {
      pins = pins $0
      if ($0 ~ /\);/) {
        pin = "none"
        if (pins ~ /\.QN\(/)
          pin = "QN"
        else if (pins ~ /\.Q\(/)
          pin = "Q"
        print cell, instance, pin
        open = 0
      }
    }
  ' "$top"
}

cells="$build/power_on_cells.svh"
{
  echo "// Power-on cells of $top"
  echo
} > "$cells.tmp"
high=()
low=()
released=()
for role in request stage1 stage2; do
  case $role in
    request) pattern='^u_power[./]request_q(_reg)?([^A-Za-z0-9_]|$)' ;;
    stage1) pattern='^u_power[./]u_ack_sync[./]stage1(_reg)?([^A-Za-z0-9_]|$)' ;;
    stage2) pattern='^u_power[./]u_ack_sync[./]stage2(_reg)?([^A-Za-z0-9_]|$)' ;;
  esac
  found=$(find_cell "$pattern")
  count=$(echo -n "$found" | grep -c .)
  if [ "$count" -ne 1 ]; then
    [ -n "$found" ] && echo "$found"
    setup_failed "$role: $count cells match $pattern in $top, expected exactly 1"
  fi
  read -r cell instance pin <<< "$found"
  echo "  $role: $cell $instance, output $pin"

  # Escaped names end at a space
  if [ "${instance:0:1}" = '\' ]; then
    reference="dut.$instance .$pin"
  else
    reference="dut.$instance.$pin"
  fi
  case $pin in
    QN) one="1'b0"; zero="1'b1" ;;
    Q) one="1'b1"; zero="1'b0" ;;
    *) setup_failed "$role: no output pin Q or QN on $instance" ;;
  esac
  high+=("    force $reference = $one;")
  released+=("    release $reference;")
  if [ "$role" = request ]; then
    low+=("    force $reference = $zero;")
    request_released="    release $reference;"
  fi
done

# Write the forces as tasks for the testbench
{
  echo "  task automatic cells_high();"
  printf '%s\n' "${high[@]}"
  echo "  endtask"
  echo
  echo "  task automatic cells_release();"
  printf '%s\n' "${released[@]}"
  echo "  endtask"
  echo
  echo "  task automatic request_low();"
  printf '%s\n' "${low[@]}"
  echo "  endtask"
  echo
  echo "  task automatic request_release();"
  echo "$request_released"
  echo "  endtask"
} >> "$cells.tmp"
mv "$cells.tmp" "$cells"

# Cell models
models="$build/cells"
tests/cell_models.sh "$models" > /dev/null || setup_failed "no cell models"

# File list: the netlists, the cell and macro models and the bench
list="$build/power_on.f"
{
  echo "+incdir+tb"
  echo "+incdir+$build"
  echo "$header"
  echo "$top"
  echo "$slice"
  for file in "$models"/*.v tb/models/fakeram*.v; do
    echo "-v $file"
  done
  echo tb/xsp_bench_if.sv
  echo tests/power_on/power_on_tb.sv
} > "$list"

# Simulator command
sim_cmd=${SIM_CMD:-$(make -s --no-print-directory -f tools/tools.mk --eval 'print-sim: ; @echo $(SIM_CMD)' print-sim)}
[ -n "$sim_cmd" ] || setup_failed "no simulator command in tools/tools.mk"

# Run with clk_reg's first edge ahead of clk_core's (seed 17)
plusargs=(+seed=17 ${BENCH_PERIOD_NS:++period_ns=$BENCH_PERIOD_NS})
name=power_on
if [ "$bad" -eq 1 ]; then
  plusargs+=(+bad)
  name=power_on_bad
  echo "Bad input: the request register is dropped at the second clk_core edge"
fi
log="$build/$name.log"
echo "Simulating power_on_tb from $list"
start=$(date +%s.%N)
$sim_cmd power_on_tb --netlist -f "$list" "${plusargs[@]}" > "$log" 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)

grep -E "^\[|^BENCH" "$log" | tail -20
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 | cut -d' ' -f2 | tr -d ':')
if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
  printf "%-12s PASS  %6.1f s\n" "$name" "$seconds"
  echo "1 passed, 0 failed"
  exit 0
fi
printf "%-12s FAIL  %6.1f s  (%s)\n" "$name" "$seconds" "$log"
echo "0 passed, 1 failed"
exit 1
