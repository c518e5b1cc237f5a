#!/usr/bin/env bash
# Flat timing of both levels in every mode at SS and FF

# Run from the project root with PNR_CMD set by the Makefile.
set -u
cd "$(dirname "$0")/../.."
. tests/design.sh
if [ -z "${PNR_CMD:-}" ]; then
  echo "PNR_CMD is not set: run this through make"
  exit 1
fi
build=build/verif/flat
mkdir -p "$build"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
passed=0
failed=0

# With --bad, time func at SS on the top's parasitics with every resistance
# and capacitance 40 times too large, which must fail
corners="SS FF"
modes="func slices_off scan_shift"
if [ "${1:-}" = "--bad" ]; then
  awk '/^\*(CAP|RES)/ { section = 1; print; next }
       /^\*END/ { section = 0 }
       section && NF >= 3 { $NF = $NF * 40 }
       { print }' "$top_final/6_final.spef" > "$build/bad_top.spef"
  export TOP_SPEF=$build/bad_top.spef
  corners=SS
  modes=func
fi

# Take the routed netlists and parasitics, or the ones given for a test
export SLICE_NETLIST=${SLICE_NETLIST:-$slice_dir/6_final.v}
export TOP_NETLIST=${TOP_NETLIST:-$top_final/6_final.v}
export SLICE_SPEF=${SLICE_SPEF:-$slice_dir/6_final.spef}
export TOP_SPEF=${TOP_SPEF:-$top_final/6_final.spef}
export DESIGN=$design CONSTRAINTS=$constraints
for file in "$SLICE_NETLIST" "$TOP_NETLIST" "$SLICE_SPEF" "$TOP_SPEF"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

for corner in $corners; do
  libs=""
  for vt in RVT LVT SLVT; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib* | tr '\n' ' ')"
  done
  libs="$libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib"
  for mode in $modes; do
    log=$build/${mode}_$corner.log
    echo "timing $mode at $corner"
    CORNER=$corner MODE=$mode LIBS="$libs" $PNR_CMD tests/flat/flat_timing.tcl > "$log" 2>&1
    if grep -q "^PASS flat" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "^(PASS|FAIL) flat|^flat |Error|ERROR" "$log" | head -5
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
