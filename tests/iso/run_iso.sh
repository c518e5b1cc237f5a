#!/usr/bin/env bash
# Isolation checks in the power-cycle bench

set -u
cd "$(dirname "$0")/../.."
. tests/design.sh

mode=${1:-}
bad=0
settle=16
other_top=""
case "$mode ${2:-}" in
  "xprop ") out=build/verif/iso/xprop ;;
  "xprop --bad") out=build/verif/iso/xprop_bad; bad=1 ;;
  "dump-loss ") out=build/verif/iso/dump_loss ;;
  "dump-loss --from-loss") out=build/verif/iso/dump_loss_early; settle=0 ;;
  "frame-loss ") out=build/verif/iso/frame_loss ;;
  "test-clamps ") out=build/verif/iso/test_clamps ;;
  "frame-loss --top" | "test-clamps --top")
    other_top=${3:-}
    if [ -z "$other_top" ]; then
      echo "FAIL --top names no netlist"
      echo "0 passed, 1 failed"
      exit 1
    fi
    out=build/verif/iso/$(echo "$mode" | tr - _)_top ;;
  *) echo "usage: tests/iso/run_iso.sh xprop [--bad] | dump-loss [--from-loss] | frame-loss [--top FILE] | test-clamps [--top FILE]"
     echo "xprop compares the unknowns at the top's cell inputs between runs with the slice outputs unknown and at 0,"
     echo "on the newest netlists or, with --bad, on a bad copy of the top. dump-loss loses pwr_ack in mid-dump and"
     echo "checks the control flops after it, or with --from-loss from the loss on, which must fail. frame-loss loses"
     echo "pwr_ack against the frame timer, with the first synchronizer stage taking the fall in one run and missing"
     echo "it in another. test-clamps holds every clamp in test_mode against its enable, with pwr_ack high and low."
     echo "Both take the newest top or, with --top, the top netlist FILE."
     echo "0 passed, 1 failed"
     exit 1 ;;
esac

give_up() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Netlists, LEFs and cell models
rm -rf "$out"
mkdir -p "$out"
if [ -n "$other_top" ]; then
  [ -f "$other_top" ] || give_up "no top netlist $other_top"
  top=$other_top
else
  top=$(tests/netlist.sh top newest) || give_up "no top netlist"
fi
slice=$(tests/netlist.sh slice newest) || give_up "no slice netlist"
slice_lef=$slice_views/xsp_slice.lef
kit_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs=()
for file in "$kit_lef"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$kit_lef"/fakeram7_256x32.lef "$kit_lef"/fakeram_256x128.lef \
            "$slice_lef"; do
  [ -f "$file" ] || give_up "no LEF $file"
  lefs+=(--lef "$file")
done
models=$out/cells
tests/cell_models.sh "$models" > /dev/null || give_up "no cell models"

# Bad copy of the top: a buffer before one clamp, one clamp merged into an AO21
if [ $bad -eq 1 ]; then
  echo "Bad copy of $top"
  python3 tests/iso/make_bad_netlist.py "$top" "$slice_lef" "$out/${design}_bad.v" || give_up "no bad netlist"
  top=$out/${design}_bad.v
fi
echo "Power-cycle bench on $top and $slice"

# Bench settings of the design, checked against the top netlist
header=$out/bench_design.svh
bench_header "$header" && bench_matches "$header" "$top" || give_up "no bench settings for $design"

# Probes of the copies, clamps and frame timer, for the cases that read them
probes=0
if [ "$mode" = frame-loss ] || [ "$mode" = test-clamps ]; then
  python3 tests/iso/netlist_probes.py "$top" "$out/xsp_netlist_probes.svh" || give_up "no probes of $top"
  probes=1
fi

# File list
list=$out/pcycle.f
{
  echo "+incdir+tb"
  echo "$header"
  if [ $probes -eq 1 ]; then
    echo "+incdir+$out"
    echo "+define+XSP_NETLIST_PROBES"
  fi
  echo "$top"
  echo "$slice"
  for file in "$models"/*.v; do
    echo "-v $file"
  done
  for file in tb/models/fakeram*.v; do
    echo "-v $file"
  done
  echo tb/xsp_bench_if.sv
  echo tb/xsp_pcycle_tb.sv
} > "$list"

sim_cmd=${SIM_CMD:-$(make -s --no-print-directory -f tools/tools.mk --eval 'print-sim: ; @echo $(SIM_CMD)' print-sim)}
[ -n "$sim_cmd" ] || give_up "no simulator command in tools/tools.mk"

# Run the bench in the background, with its log and run time under out/NAME. SIM_ARGS, when
# set, is added to the simulator's command line, to cap its threads for example.
start_run() {
  local name=$1
  shift
  (
    start=$(date +%s.%N)
    $sim_cmd xsp_pcycle_tb --netlist -f "$list" ${SIM_ARGS:-} ${BENCH_PERIOD_NS:++period_ns=$BENCH_PERIOD_NS} "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $(echo "$(date +%s.%N) - $start" | bc)" > "$out/$name.status"
  ) &
}

# Report a finished run: 0 when the bench passed
finish_run() {
  local name=$1
  local status seconds verdict
  read -r status seconds < "$out/$name.status"
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -1 | cut -d' ' -f2 | tr -d ':')
  grep -E "^\[|ERROR|rror" "$out/$name.log" | tail -12 | sed "s/^/$name: /"
  if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
    printf "%-12s PASS  %6.1f s\n" "$name" "$seconds"
    return 0
  fi
  printf "%-12s FAIL  %6.1f s  (%s)\n" "$name" "$seconds" "$out/$name.log"
  return 1
}

failed=0
if [ "$mode" = xprop ]; then
  # Both runs side by side, then the comparison at every clk_core edge of the off spans
  start_run slices_x +slice_off=x +off_dump="$out/off_x.vcd"
  start_run slices_0 +slice_off=0 +off_dump="$out/off_0.vcd"
  wait
  finish_run slices_x || failed=1
  finish_run slices_0 || failed=1
  echo "Comparing the unknowns of both runs"
  start=$(date +%s.%N)
  python3 tests/iso/compare_unknown.py "$top" "$slice_lef" "$out/off_x.vcd" "$out/off_0.vcd" "${lefs[@]}" \
    > "$out/compare.log" 2>&1 || failed=1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -v '^FAIL' "$out/compare.log"
  grep -m20 '^FAIL' "$out/compare.log"
  printf "%-12s %s  %6.1f s  (%s)\n" compare "$(tail -1 "$out/compare.log")" "$seconds" "$out/compare.log"
elif [ "$mode" = frame-loss ]; then
  # Both runs side by side
  start_run frame_loss +pcycle_case=frame_loss +loss_miss=0
  start_run frame_loss_miss +pcycle_case=frame_loss +loss_miss=1
  wait
  finish_run frame_loss || failed=1
  finish_run frame_loss_miss || failed=1
elif [ "$mode" = test-clamps ]; then
  start_run test_clamps +pcycle_case=test_clamps
  wait
  finish_run test_clamps || failed=1
else
  # The loss in mid-dump, then the control flops through the off span that follows it
  start_run dump_loss +pcycle_case=dump_loss +off_dump="$out/off.vcd"
  wait
  finish_run dump_loss || failed=1
  echo "Checking the control flops after the loss"
  loss=$(sed -n 's/^\[ *\([0-9.]*\) ns\] pwr_ack dropped$/\1/p' "$out/dump_loss.log" | head -1)
  [ -n "$loss" ] || give_up "no loss in $out/dump_loss.log"
  python3 tests/iso/check_loss_flops.py "$top" "$out/off.vcd" --loss-ns "$loss" --settle-edges $settle \
    > "$out/flops.log" 2>&1 || failed=1
  grep -v '^FAIL' "$out/flops.log"
  grep -m20 '^FAIL' "$out/flops.log"
fi

if [ $failed -eq 0 ]; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
