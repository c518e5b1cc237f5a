#!/usr/bin/env bash
# Run the power-cycle testbench in the four-state simulator, on the RTL or on a netlist
#
# Usage: tb/run_pcycle.sh [NETLIST.v ...]
# With no argument the RTL is simulated. Netlists replace the RTL and are read with the kit's
# cell models, or those listed in CELL_MODELS. The design is the full size, or the one that
# DESIGN_NAME names, whose bench settings are read from its bench. The simulator command comes
# from tools/tools.mk.
# PCYCLE_BUILD names the folder of the list and log (build/bench by default), and PCYCLE_ARGS
# adds plusargs, such as +pcycle_case=frame_loss for another case on the RTL.

set -u
cd "$(dirname "$0")/.."
. tests/design.sh

build=${PCYCLE_BUILD:-build/bench}
mkdir -p "$build"
list="$build/pcycle.f"
log="$build/pcycle.log"

# Bench settings of the design, checked against the top netlist
header="$build/bench_design.svh"
if ! bench_header "$header" || { [ "$#" -gt 0 ] && ! bench_matches "$header" "$1"; }; then
  echo "pcycle       FAIL  (no bench settings for $design)"
  echo "0 passed, 1 failed"
  exit 1
fi

# File list: the design, the cell and macro models and the bench
{
  echo "+incdir+tb"
  echo "$header"
  if [ "$#" -eq 0 ]; then
    echo "+define+XSP_RTL_PROBES"
    echo rtl/common/xsp_pkg.sv
    for file in rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv; do
      if [ "$file" != rtl/common/xsp_pkg.sv ]; then
        echo "$file"
      fi
    done
    for file in tb/models/*.v; do
      echo "-v $file"
    done
  else
    for file in "$@"; do
      echo "$file"
    done
    for file in ${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v}; do
      echo "-v $file"
    done
    for file in tb/models/fakeram*.v; do
      echo "-v $file"
    done
  fi
  echo tb/xsp_bench_if.sv
  echo tb/xsp_pcycle_tb.sv
} > "$list"

# Simulator command
sim_cmd=${SIM_CMD:-$(make -s --no-print-directory -f tools/tools.mk --eval 'print-sim: ; @echo $(SIM_CMD)' print-sim)}
if [ -z "$sim_cmd" ]; then
  echo "No simulator command in tools/tools.mk"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "Simulating xsp_pcycle_tb from $list"
start=$(date +%s.%N)
# shellcheck disable=SC2086
if [ "$#" -eq 0 ]; then
  $sim_cmd xsp_pcycle_tb -f "$list" ${PCYCLE_ARGS:-} ${BENCH_PERIOD_NS:++period_ns=$BENCH_PERIOD_NS} > "$log" 2>&1
else
  $sim_cmd xsp_pcycle_tb --netlist -f "$list" ${PCYCLE_ARGS:-} ${BENCH_PERIOD_NS:++period_ns=$BENCH_PERIOD_NS} > "$log" 2>&1
fi
status=$?
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)

grep -E "^\[|^BENCH|ERROR|rror" "$log" | tail -40
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 | cut -d' ' -f2 | tr -d ':')
if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
  printf "pcycle       PASS  %6.1f s\n" "$seconds"
  echo "1 passed, 0 failed"
  exit 0
fi
printf "pcycle       FAIL  %6.1f s  (%s)\n" "$seconds" "$log"
echo "0 passed, 1 failed"
exit 1
