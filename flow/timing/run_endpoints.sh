#!/usr/bin/env bash
# Violating endpoints of the routed levels, and flat, by path class

# Run from the project root with PNR_CMD set by the Makefile. The netlists,
# parasitics and slice views default to the routed build, and OUT names the
# folder of the endpoint lists and the class table. Endpoints within 100 ps of
# failing are listed too, so that each class shows its worst slack.
set -u
cd "$(dirname "$0")/../.."
if [ -z "${PNR_CMD:-}" ]; then
  echo "PNR_CMD is not set: run this through make"
  exit 1
fi
out=${OUT:-build/verif/classes}
mkdir -p "$out"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
export SLICE_NETLIST=${SLICE_NETLIST:-build/xsp_slice/6_final.v}
export SLICE_SPEF=${SLICE_SPEF:-build/xsp_slice/6_final.spef}
export TOP_NETLIST=${TOP_NETLIST:-${TOP_FINAL_DIR:-build/xsp_top}/6_final.v}
export TOP_SPEF=${TOP_SPEF:-${TOP_FINAL_DIR:-build/xsp_top}/6_final.spef}
views=${SLICE_VIEWS:-build/xsp_slice/views}
for file in "$SLICE_NETLIST" "$SLICE_SPEF" "$TOP_NETLIST" "$TOP_SPEF" "$views/xsp_slice_ss.lib" "$views/xsp_slice_ff.lib"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# List the sessions: each level in each of its modes at SS and FF
jobs=()
for corner in SS FF; do
  for mode in func scan_shift; do
    jobs+=("slice $mode $corner")
  done
  for level in top flat; do
    for mode in func slices_off scan_shift; do
      jobs+=("$level $mode $corner")
    done
  done
done

# Time one session
run_one() {
  local level=$1 mode=$2 corner=$3
  local libs lower
  lower=$(echo "$corner" | tr A-Z a-z)
  libs=""
  for vt in RVT LVT SLVT; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib* | grep -v _250407 | tr '\n' ' ')"
  done
  libs="$libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib"
  if [ "$level" = top ]; then
    libs="$libs $views/xsp_slice_$lower.lib"
  fi
  LEVEL=$level MODE=$mode CORNER=$corner LIBS="$libs" OUT="$out/${level}_${mode}_$corner.tsv" LIST_MARGIN_PS=100 \
    $PNR_CMD flow/timing/endpoints.tcl > "$out/${level}_${mode}_$corner.log" 2>&1
  if ! grep -q "^$level $mode $corner hold:" "$out/${level}_${mode}_$corner.log"; then
    echo "FAIL $level $mode $corner did not finish, see $out/${level}_${mode}_$corner.log"
    return 1
  fi
  grep "^$level $mode $corner " "$out/${level}_${mode}_$corner.log"
}
export -f run_one
export out lib_dir views

# Run four sessions at a time
echo "timing ${#jobs[@]} sessions with the period at ${CORE_PERIOD_PS:-1000} ps"
status=0
printf '%s\n' "${jobs[@]}" | xargs -P 4 -L 1 bash -c 'run_one "$@"' _ || status=1
if [ $status -ne 0 ]; then
  echo "FAIL a timing session failed"
  exit 1
fi

# Count the endpoints by class
cat "$out"/*.tsv > "$out/endpoints.tsv"
python3 flow/timing/classes.py "$out/endpoints.tsv" > "$out/classes.rst"
cat "$out/classes.rst"
