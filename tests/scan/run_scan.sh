#!/usr/bin/env bash
# Scan shift simulation of the placed netlists

set -u
cd "$(dirname "$0")/../.."
. tests/design.sh
build=build/verif/scan
mkdir -p "$build"
# Cut one chain, or leave one top flop unscanned, for the check's own tests
cut=0
plain=0
if [ "${1:-}" = "--cut" ]; then
  cut=1
  build=build/verif/scan_cut
  mkdir -p "$build"
elif [ "${1:-}" = "--plain" ]; then
  plain=1
  build=build/verif/scan_plain
  mkdir -p "$build"
fi

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# Placed netlists, or the newest with SCAN_STAGE=newest, and cell models
stage=${SCAN_STAGE:-placed}
slice=$(tests/netlist.sh slice "$stage") || fail "no slice netlist"
top=$(tests/netlist.sh top "$stage") || fail "no top netlist"
tests/cell_models.sh "$build/cells" > /dev/null || fail "no cell models"
echo "Netlists: $top, $slice"

# Tie the SI of the slice's hundredth scan flop low
if [ "$cut" -eq 1 ]; then
  awk 'BEGIN { n = 0 }
       /^ *SDFHx/ { n++ }
       n == 100 && /\.SI\(/ && !done { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 }
       { print }' "$slice" > "$build/xsp_slice_cut.v"
  slice=$build/xsp_slice_cut.v
  echo "SI of the hundredth scan flop of the slice tied low"
fi

# Put a plain flop in place of the top's first scan flop
if [ "$plain" -eq 1 ]; then
  awk '/^ *SDFHx1_ASAP7_75t_R / && !done { sub(/SDFHx1_ASAP7_75t_R/, "DFFHQNx2_ASAP7_75t_R"); done = 1 } { print }' \
    "$top" > "$build/xsp_top_plain.v"
  top=$build/xsp_top_plain.v
  echo "The top's first scan flop made a plain DFFHQNx2"
fi

# Full scan: every flop a scan flop but the two stages of each reset synchronizer
for netlist in "$slice" "$top"; do
  plain_flops=$(awk '$1 ~ /^(DFF|DHL|DLL|SDF)/ && $1 !~ /^SDFH/ &&
                     !($1 ~ /^DFFASRHQNx1_/ && $2 ~ /^\\?u_rst_[a-z_]*sync\.u_stage[12]$/) { print $2 " (" $1 ")" }' "$netlist")
  if [ -n "$plain_flops" ]; then
    echo "$plain_flops" | head -5 | sed 's/^/FAIL plain flop /'
    fail "$netlist has $(echo "$plain_flops" | wc -l) flops that are not scan flops"
  fi
  echo "PASS full scan: every flop of $netlist is a scan flop or a reset synchronizer stage"
done

# Chains of the top: four in each slice, then the top's own four, the last of them on clk_reg
slices=$(slice_count "$top")
chains=$(chain_count "$top")
[ "$slices" -gt 0 ] || fail "no slice instance in $top"
[ "${chains:-0}" -eq $((4 * slices + 4)) ] || fail "$top has ${chains:-no} scan inputs for $slices slices, not $((4 * slices + 4))"
first_top=$((4 * slices))
echo "$design: $slices slices, $chains chains"

# Chain lengths as the stitching reported them, checked against the flops in each netlist
lengths=()
slice_sum=0
for chain in 0 1 2 3; do
  length=$(grep -h "^Scan chain $chain:" "$slice_dir"/logs/3_*.log | tail -1 | awk '{print $4}')
  [ -n "$length" ] || fail "no length of slice chain $chain in the placement logs"
  slice_sum=$((slice_sum + length))
  for copy in $(seq 0 $((slices - 1))); do
    lengths[$((4 * copy + chain))]=$length
  done
done
top_sum=0
for chain in $(seq $first_top $((chains - 1))); do
  length=$(grep -h "^Scan chain $chain:" "${TOP_SCAN_LOGS:-$top_build/logs}"/3_*.log | tail -1 | awk '{print $4}')
  [ -n "$length" ] || fail "no length of top chain $chain in the placement logs"
  top_sum=$((top_sum + length))
  lengths[$chain]=$length
done
slice_flops=$(grep -c '^ *SDFH' "$slice")
top_flops=$(grep -c '^ *SDFH' "$top")
echo "Slice chains: ${lengths[*]:0:4} flops, $slice_flops scan flops in the netlist"
echo "Top chains: ${lengths[*]:$first_top:4} flops, $top_flops scan flops in the netlist"
[ "$slice_sum" -eq "$slice_flops" ] || fail "slice chains hold $slice_sum flops of $slice_flops"
[ "$top_sum" -eq "$top_flops" ] || fail "top chains hold $top_sum flops of $top_flops"

options=(-G CHAINS=$chains +define+SCAN_DESIGN=$design)
for chain in $(seq 0 $((chains - 1))); do
  options+=("+length$chain=${lengths[$chain]}")
done

# Simulate
{
  echo "$top"
  echo "$slice"
  for file in "$build"/cells/*.v tb/models/fakeram*.v; do
    echo "-v $file"
  done
  echo tests/scan/scan_shift_tb.sv
} > "$build/files.f"
echo "Simulating the shift in $build"
$SIM_CMD scan_shift_tb --netlist --timescale 1ns/1ps -f "$build/files.f" "${options[@]}" > "$build/shift.log" 2>&1
status=$?
grep -E "^(Shifting|chain|pwr_req|ERROR|[0-9]+ of)" "$build/shift.log" | head -60
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$build/shift.log"; then
  grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/shift.log" || echo "0 passed, 1 failed"
  echo "Scan shift FAIL, see $build/shift.log"
  exit 1
fi
grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/shift.log"
