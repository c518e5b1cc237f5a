#!/usr/bin/env bash
# Survivors of the two-slice derivative's mutant draw

set -u
cd "$(dirname "$0")/../.."

scratch=${MUTANTS_BUILD:-build/verif/duo_mutants}
source_rtl=${MUTANTS_RTL:-rtl}
proof_seconds=${MUTANTS_PROOF_SECONDS:-1800}
only=${MUTANTS_ONLY:-}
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

# Copy the RTL and the cell and RAM models into a tree of its own
fresh_tree() {
  local name=$1
  rm -rf "${scratch:?}/$name"
  mkdir -p "$scratch/$name/tb"
  cp -rL "$source_rtl" "$scratch/$name/rtl"
  cp -rL tb/models "$scratch/$name/tb/models"
}

# Apply edits to a tree: FILE OLD NEW, repeated; each old text occurs exactly once
edit_tree() {
  local tree=$1
  shift
  python3 - "$tree" "$@" <<'EOF'
import sys
tree, edits = sys.argv[1], sys.argv[2:]
for index in range(0, len(edits), 3):
    path, old, new = f"{tree}/rtl/{edits[index]}", edits[index + 1], edits[index + 2]
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"the text to mutate occurs {text.count(old)} times in {path}")
    open(path, "w").write(text.replace(old, new))
EOF
}

# Mutants. A mutant of one instance gets a parameter that only that instance sets.
slice_parameter=(slice/xsp_slice.sv
  $'module xsp_slice\n  import xsp_pkg::*;\n('
  $'module xsp_slice\n  import xsp_pkg::*;\n#(parameter bit MUTATE = 1\'b0)\n(')
readback_parameter=(slice/xsp_slice_readback.sv
  'module xsp_slice_readback ('
  $'module xsp_slice_readback #(parameter bit MUTATE = 1\'b0) (')
readback_instance=(slice/xsp_slice.sv
  '  xsp_slice_readback u_readback ('
  '  xsp_slice_readback #(.MUTATE(MUTATE)) u_readback (')
slice1_instance=(top/xsp_duo.sv
  '  xsp_slice u_slice1 ('
  $'  xsp_slice #(.MUTATE(1\'b1)) u_slice1 (')
clamp_parameter=(top/xsp_clamp.sv
  'module xsp_clamp ('
  $'module xsp_clamp #(parameter bit MUTATE = 1\'b0) (')
clamp1_instance=(top/xsp_duo.sv
  '  xsp_clamp u_clamp1 ('
  $'  xsp_clamp #(.MUTATE(1\'b1)) u_clamp1 (')

# 17: pending set, not cleared, in reset, in slice 1
pending_reset=("${slice_parameter[@]}" "${readback_parameter[@]}" "${readback_instance[@]}" "${slice1_instance[@]}"
  slice/xsp_slice_readback.sv
  $'    if (rst) begin\n      pending <= 1\'b0;'
  $'    if (rst) begin\n      pending <= MUTATE;')
# 22: test enable inverted at the FFT clock gate
fft_gate=(slice/xsp_slice.sv
  $'    .enable(fft_clock_enable),\n    .test_enable(scan_en),'
  $'    .enable(fft_clock_enable),\n    .test_enable(~scan_en),')
# 23: enable inverted at the AND gate of scan_out[3] in clamp 1
scan_clamp=("${clamp_parameter[@]}" "${clamp1_instance[@]}"
  top/xsp_clamp.sv
  '.A(slice_side[71]), .B(enable),'
  '.A(slice_side[71]), .B(enable ^ MUTATE),')
# 109: product_m3 lost from the empty pipeline
empty_m3=(slice/xsp_slice_sequencer.sv
  'm3_fft | product_m3 | m4_fft'
  "m3_fft | 1'b0 | m4_fft")

# Visible controls: the same kind of change where an output shows it
rb_valid_clamp=("${clamp_parameter[@]}" "${clamp1_instance[@]}"
  top/xsp_clamp.sv
  '.A(slice_side[0]), .B(enable),'
  '.A(slice_side[0]), .B(enable ^ MUTATE),')
issue_tag=(slice/xsp_slice_sequencer.sv
  '      i_fft <= fft_issue;'
  "      i_fft <= 1'b0;")
readback_gate=(slice/xsp_slice.sv
  '    .enable(readback_clock_enable),'
  "    .enable(1'b0),")

mutants="pending_reset fft_gate scan_clamp empty_m3 rb_valid_clamp issue_tag readback_gate"

# Proof that a mutant tree equals the original tree at the pins of a level,
# with every register alike but the free ones
# prove PROOF TREE TOP KEEP FREE_REGISTERS MITER_OPTIONS...
prove() {
  local proof=$1 tree=$2 top=$3 keep=$4 free=$5
  shift 5
  local folder=$scratch/proofs/$proof
  local start=$SECONDS
  if [ -n "$only" ] && ! [[ " $only " == *" $proof "* ]]; then
    return
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "mutants: proof $proof started"
  if ! $here/evert.sh "$scratch/original" "$top" "$keep" gold "$folder/gold" "$free" > "$folder/miter.log" 2>&1 ||
     ! $here/evert.sh "$scratch/$tree" "$top" "$keep" gate "$folder/gate" "$free" >> "$folder/miter.log" 2>&1 ||
     ! python3 $here/miter.py "$folder/gold.json" "$folder/miter.sv" "$@" >> "$folder/miter.log" 2>&1; then
    echo "no miter for $proof, see $folder/miter.log" > "$folder/proof.log"
    echo "mutants: proof $proof has no miter"
    return
  fi
  # Merge the registers that both copies share before property directed
  # reachability, which then works on the mutant's own cone
  cat > "$folder/proof.sby" <<EOF
[options]
mode prove
multiclock on
aigsmt z3
timeout $proof_seconds

[engines]
abc scorr; pdr

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal -sv miter.sv
prep -top miter

[files]
gold.il
gate.il
miter.sv
EOF
  (cd "$folder" && sby -f proof.sby > proof.log 2>&1)
  echo "mutants: proof $proof ended in $((SECONDS - start)) s: $(proof_status "$folder/proof.log")"
}

proof_status() {
  sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$1" | tail -1
}
failed_assertions() {
  sed -n 's/.*failed assertion miter\.\([A-Za-z0-9_]*\).*/\1/p' "$1" | head -3 | tr '\n' ' '
}

mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)
echo "mutants: RTL from $source_rtl, trees in $scratch"
fresh_tree original
for name in $mutants; do
  declare -n change=$name
  fresh_tree "$name"
  if ! edit_tree "$scratch/$name" "${change[@]}" > "$scratch/$name.log" 2>&1; then
    verdict "$name" FAIL "$(cat "$scratch/$name.log")"
    rm -rf "${scratch:?}/$name"
  fi
  unset -n change
done

# Interface of the top: clk_reg at 3 to 5 clk_core periods, resets held,
# function mode
top_pins=(--clock clk_core --slow-clock clk_reg:3:5 --hold "test_mode=1'b0" --hold "scan_en=1'b0"
  --reset rst_core_n:0:8:clk_core --reset rst_reg_n:0:4:clk_reg)

# 23: the slice drives scan_out low in RTL, so the top sees the clamp's AND
# only through that constant. Every other unit of the top is cut out.
clamp_keep="xsp_slice xsp_clamp"
[ -d "$scratch/scan_clamp" ] && prove scan_clamp scan_clamp xsp_duo "$clamp_keep" "" "${top_pins[@]}"
[ -d "$scratch/rb_valid_clamp" ] && prove rb_valid_clamp rb_valid_clamp xsp_duo "$clamp_keep" "" "${top_pins[@]}"

# 109: products leave the pipeline in one run, so product_m3 is never the
# only tag set. The sequencer alone, under any inputs. A change of the empty
# pipeline shows only after a whole sweep, too deep for a trace, so the
# control loses the first FFT tag instead.
sequencer_pins=(--clock clk_fft --free-clock clk_core)
[ -d "$scratch/empty_m3" ] && prove empty_m3 empty_m3 xsp_slice_sequencer "" "" "${sequencer_pins[@]}"
[ -d "$scratch/issue_tag" ] && prove issue_tag issue_tag xsp_slice_sequencer "" "" "${sequencer_pins[@]}"

# 17: the spurious rb_valid after a slice reset falls while the power
# sequencer still isolates the slice, so the port never takes it. The
# readback's control registers and clock gate may differ, its data may not.
# As the control, the same mutant with the sequencer and isolation cut out,
# so that a slice reset can come while the clamps are open.
pending_free="u_slice1.u_readback.pending u_slice1.u_readback.pending_read u_slice1.u_readback.pending_product"
pending_free="$pending_free u_slice1.u_readback.rb_valid u_slice1.u_cg_readback.*"
pending_keep="xsp_slice xsp_slice_readback xsp_clamp xsp_slice_port xsp_clock_gate xsp_reset_sync"
if [ -d "$scratch/pending_reset" ]; then
  prove pending_reset pending_reset xsp_duo \
    "$pending_keep xsp_power_seq xsp_iso_copy xsp_twiddle_loader xsp_sync" "$pending_free" "${top_pins[@]}"
  prove pending_reset_open pending_reset xsp_duo "$pending_keep" "$pending_free" "${top_pins[@]}"
fi

# 22: an FFT clock that runs on while the sequencer idles. The slice with
# its units, under any inputs in function mode, where the FFT engine's own
# registers may differ. A stopped FFT clock shows only after a whole frame,
# so the control stops the readback clock instead.
slice_keep="xsp_slice_load xsp_slice_status xsp_slice_sequencer xsp_slice_buffers xsp_slice_operand"
slice_keep="$slice_keep xsp_slice_butterfly xsp_slice_accumulate xsp_slice_readback xsp_clock_gate"
slice_pins=(--clock clk_core --hold "scan_en=1'b0")
fft_free="u_cg_fft.* g_butterfly* u_sequencer.* u_operand.*"
[ -d "$scratch/fft_gate" ] && prove fft_gate fft_gate xsp_slice "$slice_keep" "$fft_free" "${slice_pins[@]}"
[ -d "$scratch/readback_gate" ] && prove readback_gate readback_gate xsp_slice "$slice_keep" "$fft_free u_cg_readback.*" "${slice_pins[@]}"

# Verdicts: a survivor passes on a proof, a control on a failed assertion
for pair in scan_clamp:PASS rb_valid_clamp:FAIL empty_m3:PASS issue_tag:FAIL \
            pending_reset:PASS pending_reset_open:FAIL fft_gate:PASS readback_gate:FAIL; do
  name=${pair%%:*}
  expected=${pair##*:}
  if [ -n "$only" ] && ! [[ " $only " == *" $name "* ]]; then
    continue
  fi
  log=$scratch/proofs/$name/proof.log
  if [ ! -f "$log" ]; then
    verdict "$name" FAIL "no proof was run"
    continue
  fi
  status=$(proof_status "$log")
  if [ "$expected" = PASS ] && [ "$status" = PASS ]; then
    verdict "$name" PASS "proved equal to the original at the pins of its level"
  elif [ "$expected" = FAIL ] && [ "$status" = FAIL ]; then
    verdict "$name" PASS "control caught ($(failed_assertions "$log"))"
  elif [ "$expected" = PASS ]; then
    verdict "$name" FAIL "proof ended ${status:-without a status}, see $log"
  else
    verdict "$name" FAIL "control not caught (${status:-no status}), see $log"
  fi
done

echo "mutants: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
