#!/usr/bin/env bash
# Survivors of the release mutant draws

set -u
cd "$(dirname "$0")/../.."

scratch=${MUTANTS_BUILD:-build/verif/mutants}
source_rtl=${MUTANTS_RTL:-rtl}
proof_seconds=${MUTANTS_PROOF_SECONDS:-3600}
here=tests/mutants

passed=0
failed=0
verdict() {
  local name=$1 result=$2 text=$3
  printf "%-22s %s  %s\n" "$name" "$result" "$text"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Replace one text that occurs exactly once
replace_once() {
  python3 - "$@" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"the text to mutate occurs {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
EOF
}

# Copy the RTL, the cell and RAM models and the slice testbench into a tree of its own
fresh_tree() {
  local name=$1
  rm -rf "${scratch:?}/$name"
  mkdir -p "$scratch/$name/tb" "$scratch/$name/tests"
  cp -rL "$source_rtl" "$scratch/$name/rtl"
  cp -rL tb/models "$scratch/$name/tb/models"
  cp -rL tests/slice "$scratch/$name/tests/slice"
}

# Mutants, located by their text: file under rtl, the text and its mutated form
lost_reset=(slice/xsp_slice_load.sv
  '  assign accepted = beat_q & ~rst & (beat_first_q | open);'
  "  assign accepted = beat_q & 1'b1 & (beat_first_q | open);")
busy_start=(slice/xsp_slice_status.sv
  '  assign start_now = frame_complete & ~frame_damaged & ~busy;'
  "  assign start_now = frame_complete & ~frame_damaged & 1'b1;")
first_overrun=(slice/xsp_slice_status.sv
  $'        overrun <= 1\'b1;\n      end else if (start_now & frame_first) begin'
  $'        overrun <= 1\'b1;\n      end else if (start_now & 1\'b1) begin')
wdata_load=(top/xsp_reg_core.sv
  $'    if ((state_q == IDLE) & request_seen & ~core_done) begin\n      write_q <= host_write;\n      addr_q <= host_addr;\n      wdata_q <= host_wdata;\n    end\n'
  $'    if ((state_q == IDLE) & request_seen & ~core_done) begin\n      write_q <= host_write;\n      addr_q <= host_addr;\n    end\n    if (!((state_q == IDLE) & request_seen & ~core_done)) begin\n      wdata_q <= host_wdata;\n    end\n')
twiddle_reset=(slice/xsp_slice_buffers.sv
  '  assign twiddle_write = tw_valid_q & ~rst & ~busy;'
  "  assign twiddle_write = tw_valid_q & 1'b1 & ~busy;")

mutate() {
  local name=$1
  local -n change=$1
  fresh_tree "$name"
  replace_once "$scratch/$name/rtl/${change[0]}" "${change[1]}" "${change[2]}"
}

# Slice testbench on one tree, judged by its own summary line
slice_bench() {
  local name=$1
  SLICE_BENCH_BUILD=$scratch/$name/bench "$scratch/$name/tests/slice/run_slice_bench.sh" > "$scratch/$name/bench.log" 2>&1
  rm -rf "${scratch:?}/$name/bench/obj"
}

# Proof that a mutant tree equals the original tree at the pins of a level
# prove PROOF TREE TOP KEEP FREE_REGISTERS ENGINE MITER_OPTIONS...
prove() {
  local proof=$1 tree=$2 top=$3 keep=$4 free=$5 engine=$6
  shift 6
  local folder=$scratch/proofs/$proof
  local start=$SECONDS
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "mutants: proof $proof started"
  if ! $here/evert.sh "$scratch/original" "$top" "$keep" gold "$folder/gold" "$free" > "$folder/miter.log" 2>&1 ||
     ! $here/evert.sh "$scratch/$tree" "$top" "$keep" gate "$folder/gate" "$free" >> "$folder/miter.log" 2>&1 ||
     ! python3 $here/miter.py "$folder/gold.json" "$folder/miter.sv" "$@" >> "$folder/miter.log" 2>&1; then
    echo "no miter for $proof, see $folder/miter.log" > "$folder/proof.log"
    return
  fi
  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    case $engine in
      induction) echo "depth 8" ;;
      pdr) echo "aigsmt z3" ;;
    esac
    echo "timeout $proof_seconds"
    echo
    # The miter assumes nothing, so smtbmc need not check that assumptions
    # can hold. With that check z3 stalled for minutes in the base case.
    echo "[engines]"
    case $engine in
      induction) echo "smtbmc --nopresat z3" ;;
      pdr) echo "abc scorr; pdr" ;;
    esac
    echo
    echo "[script]"
    echo "read_rtlil gold.il"
    echo "read_rtlil gate.il"
    echo "read_verilog -formal -sv miter.sv"
    echo "prep -top miter"
    echo
    echo "[files]"
    echo "gold.il"
    echo "gate.il"
    echo "miter.sv"
  } > "$folder/proof.sby"
  (cd "$folder" && sby -f proof.sby > proof.log 2>&1)
  echo "mutants: proof $proof ended in $((SECONDS - start)) s: $(proof_status "$folder/proof.log")"
}

# Where each mutant was drawn
declare -A draw=(
  [lost_reset]="slice draw 4"
  [busy_start]="slice draw 107"
  [first_overrun]="top draw 15"
  [wdata_load]="top draw 94"
)

# Last status line of a proof, its time and the assertions that failed
proof_status() {
  sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$1" | tail -1
}
elapsed() {
  sed -n 's/.*Elapsed clock time .*(\([0-9]*\)).*/\1/p' "$1" | tail -1
}
failed_assertions() {
  sed -n 's/.*failed assertion miter\.\([A-Za-z0-9_]*\).*/\1/p' "$1" | head -3 | paste -s -d ' '
}

mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)
echo "mutants: RTL from $source_rtl, trees in $scratch"
if ! fresh_tree original > "$scratch/original.log" 2>&1 || [ ! -f "$scratch/original/rtl/common/xsp_pkg.sv" ]; then
  verdict original FAIL "no RTL copied from $source_rtl"
  echo "$passed passed, $failed failed"
  exit 1
fi
for name in lost_reset busy_start first_overrun wdata_load twiddle_reset; do
  if ! mutate "$name" > "$scratch/$name.log" 2>&1; then
    verdict "$name" FAIL "$(cat "$scratch/$name.log")"
  fi
done

# Levels of the proofs: the units kept, all others cut out at their pins
slice_keep="xsp_slice_load xsp_slice_status xsp_slice_sequencer xsp_slice_buffers xsp_slice_operand xsp_clock_gate"
top_keep="xsp_reg_host xsp_reg_core xsp_regs xsp_window_port xsp_reset_sync xsp_sync xsp_clock_gate"
inbuf=(--clock clk_core --tracked 'u_buffers.u_inbuf_*' --lemmas $here/inbuf_lemmas.svh)

# Proofs of the slice: the lost reset, and a lost reset of the twiddle memory as the visible control
for name in lost_reset twiddle_reset; do
  [ -d "$scratch/$name" ] && prove "$name" "$name" xsp_slice "$slice_keep" "" induction "${inbuf[@]}"
done

# Proofs of the top, with the clock and reset assumptions of the interface
# and, as controls, without clk_reg at 3 to 5 clk_core periods, and with
# test_mode free and resets of any length
top_clocks=(--clock clk_core --slow-clock clk_reg:3:5)
top_pins=(--hold "test_mode=1'b0" --hold "scan_en=1'b0" --reset rst_core_n:0:8:clk_core --reset rst_reg_n:0:4:clk_reg)
if [ -d "$scratch/wdata_load" ]; then
  prove wdata_load wdata_load xsp_top "$top_keep" u_reg_core.wdata_q pdr "${top_clocks[@]}" "${top_pins[@]}"
  prove wdata_load_free_clock wdata_load xsp_top "$top_keep" u_reg_core.wdata_q pdr \
    --clock clk_core --free-clock clk_reg "${top_pins[@]}"
  prove wdata_load_glitches wdata_load xsp_top "$top_keep" u_reg_core.wdata_q pdr "${top_clocks[@]}"
fi

# Slice testbench on the original and on the two status mutants
for name in original busy_start first_overrun; do
  [ -d "$scratch/$name" ] || continue
  start=$SECONDS
  echo "mutants: slice testbench on $name"
  slice_bench "$name"
  echo "mutants: slice testbench on $name ended in $((SECONDS - start)) s: $(tail -1 "$scratch/$name/bench.log")"
done

# Verdicts
log=$scratch/original/bench.log
if grep -q -x "[1-9][0-9]* passed, 0 failed" "$log"; then
  verdict original PASS "the slice testbench passes the unmutated RTL ($(tail -1 "$log"))"
else
  verdict original FAIL "the slice testbench fails the unmutated RTL ($(tail -1 "$log")), see $log"
fi

for name in busy_start first_overrun; do
  log=$scratch/$name/bench.log
  [ -f "$log" ] || continue
  runs=$(grep -E "^[a-z_0-9]+ +FAIL" "$log" | awk '{print $1}' | tr '\n' ' ')
  first=$(grep -m1 "ERROR" "$log" | sed 's/^ *//')
  if grep -q "^Build failed" "$log"; then
    verdict "$name" FAIL "the mutant did not build, see $log"
  elif [ -n "$runs" ]; then
    verdict "$name" PASS "${draw[$name]}, killed by the slice testbench in ${runs}($first)"
  else
    verdict "$name" FAIL "${draw[$name]}, survived the slice testbench ($(tail -1 "$log"))"
  fi
done

for name in lost_reset wdata_load; do
  log=$scratch/proofs/$name/proof.log
  [ -f "$log" ] || continue
  status=$(proof_status "$log")
  if [ "$status" = PASS ]; then
    verdict "$name" PASS "${draw[$name]}, proved equal at the pins of its level in $(elapsed "$log") s"
  else
    verdict "$name" FAIL "${draw[$name]}, not proved: $(echo ${status:-no status} $(failed_assertions "$log")), see $log"
  fi
done

# Controls: a visible mutant and a missing assumption must each give a counterexample
for name in twiddle_reset wdata_load_free_clock wdata_load_glitches; do
  log=$scratch/proofs/$name/proof.log
  [ -f "$log" ] || continue
  status=$(proof_status "$log")
  if [ "$status" = FAIL ]; then
    verdict "$name" PASS "the proof fails as it must, on $(failed_assertions "$log")"
  else
    verdict "$name" FAIL "the proof gave ${status:-no status} where a counterexample was due, see $log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 8 ]
