#!/usr/bin/env bash
# Isolation and frame timer mutants

set -u
cd "$(dirname "$0")/../.."

scratch=build/verif/iso_mutants
top_line='  assign test_open = test_mode & scan_en & pwr_ack;'
loss_line='    .loss(lost),'
copy_line='    iso_q <= iso_next;'
enable_line='  assign old_enable = ~iso_q | test_open;'
gate_line='  assign enable = old_enable & (pwr_ack | ~test_mode);'
clear_line='if (rst | start | loss) begin'

# Check that the lines to mutate are in the RTL
for pair in "rtl/top/xsp_top.sv|$top_line" "rtl/top/xsp_top.sv|$loss_line" "rtl/top/xsp_iso_copy.sv|$copy_line" \
            "rtl/top/xsp_iso_copy.sv|$enable_line" "rtl/top/xsp_iso_copy.sv|$gate_line"; do
  file=${pair%%|*}
  line=${pair#*|}
  if [ "$(grep -c -x -F -- "$line" "$file" 2>/dev/null)" != 1 ]; then
    echo "Line '$line' not found once in $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Each register group of the frame timer must be cleared in the line after its own clear condition
for register in "pending_q[s] <= 1'b0;" "candidate_q[s] <= 16'd0;" "pair_q[0] <= 16'd0;" "largest_q <= 16'd0;" \
                "frame_cycles <= 16'd0;"; do
  if [ "$(grep -A1 -F -- "$clear_line" rtl/top/xsp_frame_timer.sv | grep -c -F -- "$register")" != 1 ]; then
    echo "No '$register' once after '$clear_line' in rtl/top/xsp_frame_timer.sv"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Mutants: name, the kind of check that must kill it, file under rtl/top and sed expression
drop_loss() {
  echo "/$clear_line/{N;/$1/s/ | loss)/)/}"
}
mutants=(
  "no_test_mode|isolation|xsp_top.sv|s/= test_mode & scan_en & pwr_ack;/= scan_en \& pwr_ack;/"
  "no_scan_en|isolation|xsp_top.sv|s/= test_mode & scan_en & pwr_ack;/= test_mode \& pwr_ack;/"
  "no_pwr_ack|isolation|xsp_top.sv|s/= test_mode & scan_en & pwr_ack;/= test_mode \& scan_en;/"
  "or_test_mode|isolation|xsp_top.sv|s/= test_mode & scan_en & pwr_ack;/= test_mode | scan_en \& pwr_ack;/"
  "or_pwr_ack|isolation|xsp_top.sv|s/= test_mode & scan_en & pwr_ack;/= test_mode \& scan_en | pwr_ack;/"
  "or_all|isolation|xsp_top.sv|s/= test_mode & scan_en & pwr_ack;/= test_mode | scan_en | pwr_ack;/"
  "no_test_term|isolation|xsp_top.sv|s/= test_mode & scan_en & pwr_ack;/= 1'b0;/"
  "copy_d_one|isolation|xsp_iso_copy.sv|s/iso_q <= iso_next;/iso_q <= 1'b1;/"
  "copy_d_zero|isolation|xsp_iso_copy.sv|s/iso_q <= iso_next;/iso_q <= 1'b0;/"
  "copy_d_late|isolation|xsp_top.sv|/xsp_iso_copy u_iso[0-3] (/,/);/s/\.iso_next(iso_next)/.iso_next(u_power.iso_q)/"
  "copy2_d_late|isolation|xsp_top.sv|/xsp_iso_copy u_iso2 (/,/);/s/\.iso_next(iso_next)/.iso_next(u_power.iso_q)/"
  "enable_no_test|isolation|xsp_iso_copy.sv|s/old_enable = ~iso_q | test_open;/old_enable = ~iso_q;/"
  "enable_and|isolation|xsp_iso_copy.sv|s/old_enable = ~iso_q | test_open;/old_enable = ~iso_q \& test_open;/"
  "gate_no_pwr_ack|isolation|xsp_iso_copy.sv|s/enable = old_enable & (pwr_ack | ~test_mode);/enable = old_enable \& ~test_mode;/"
  "gate_no_test|isolation|xsp_iso_copy.sv|s/enable = old_enable & (pwr_ack | ~test_mode);/enable = old_enable \& pwr_ack;/"
  "gate_or|isolation|xsp_iso_copy.sv|s/enable = old_enable & (pwr_ack | ~test_mode);/enable = old_enable | (pwr_ack | ~test_mode);/"
  "gate_inner_and|isolation|xsp_iso_copy.sv|s/enable = old_enable & (pwr_ack | ~test_mode);/enable = old_enable \& (pwr_ack \& ~test_mode);/"
  "gate_dropped|isolation|xsp_iso_copy.sv|s/enable = old_enable & (pwr_ack | ~test_mode);/enable = old_enable;/"
  "loss_pending|timer|xsp_frame_timer.sv|$(drop_loss "pending_q\[s\] <= 1'b0;")"
  "loss_candidate|timer|xsp_frame_timer.sv|$(drop_loss "candidate_q\[s\] <= 16'd0;")"
  "loss_pair|timer|xsp_frame_timer.sv|$(drop_loss "pair_q\[0\] <= 16'd0;")"
  "loss_largest|timer|xsp_frame_timer.sv|$(drop_loss "largest_q <= 16'd0;")"
  "loss_frame_cycles|timer|xsp_frame_timer.sv|$(drop_loss "frame_cycles <= 16'd0;")"
  "loss_unwired|timer|xsp_top.sv|s/\.loss(lost),/.loss(1'b0),/"
  "loss_when_off|timer|xsp_top.sv|s/\.loss(lost),/.loss(off),/"
)

# Error lines of each kind of check
declare -A checks=(
  [isolation]="(slice [0-3]|test term): "
  [timer]="frame timer: "
)

# Run the bench on one copy of the RTL, then drop its objects and keep the logs
run_copy() {
  local name=$1
  BENCH_RTL=$scratch/$name/rtl BENCH_BUILD=$scratch/$name/bench tb/run_bench.sh > "$scratch/$name/bench.log" 2>&1
  rm -rf "${scratch:?}/$name/bench/obj"
}

fresh_copy() {
  local name=$1
  rm -rf "${scratch:?}/$name"
  mkdir -p "$scratch/$name"
  cp -rL rtl "$scratch/$name/rtl"
}

passed=0
failed=0

# Unmutated RTL
echo "iso_mutants: bench on the unmutated RTL"
fresh_copy unmutated
run_copy unmutated
result=$(tail -1 "$scratch/unmutated/bench.log")
if echo "$result" | grep -q -E "^[1-9][0-9]* passed, 0 failed$"; then
  printf "%-18s PASS  bench passes (%s)\n" unmutated "$result"
  passed=$((passed + 1))
else
  printf "%-18s FAIL  bench fails on the unmutated RTL (%s), see %s\n" unmutated "$result" "$scratch/unmutated"
  failed=$((failed + 1))
fi

# Each mutant must build and be failed by the checks of its kind
echo "iso_mutants: ${#mutants[@]} mutants, a bench build and its runs each"
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
  rest=${entry#*|}
  kind=${rest%%|*}
  rest=${rest#*|}
  file=${rest%%|*}
  expression=${rest#*|}
  fresh_copy "$name"
  sed -i -e "$expression" "$scratch/$name/rtl/top/$file"
  if cmp -s "rtl/top/$file" "$scratch/$name/rtl/top/$file"; then
    printf "%-18s FAIL  sed left %s unchanged\n" "$name" "$file"
    failed=$((failed + 1))
    continue
  fi
  run_copy "$name"
  log=$scratch/$name/bench.log
  result=$(tail -1 "$log")
  if ! grep -q "^Built in" "$log"; then
    printf "%-18s FAIL  mutant did not build, see %s\n" "$name" "$log"
    failed=$((failed + 1))
    continue
  fi
  runs=$(grep -E "^[a-z_]+ +FAIL" "$log" | awk '{print $1}' | tr '\n' ' ')
  first=$(grep -h -m1 -E "ERROR ${checks[$kind]}" "$scratch/$name"/bench/*.log 2>/dev/null | head -1 | sed 's/.*ERROR //')
  if [ -n "$runs" ] && [ -n "$first" ]; then
    printf "%-18s PASS  killed in %s(%s)\n" "$name" "$runs" "$first"
    passed=$((passed + 1))
  elif [ -n "$runs" ]; then
    printf "%-18s FAIL  runs %sfailed, but not on the %s checks\n" "$name" "$runs" "$kind"
    failed=$((failed + 1))
  else
    printf "%-18s FAIL  survived (%s)\n" "$name" "$result"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
