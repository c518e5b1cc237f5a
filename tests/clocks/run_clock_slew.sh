#!/usr/bin/env bash
# Clock-path slew of both routed levels at every corner and mode

# Run from the project root with PNR_CMD set by the Makefile. The clock pins
# of the sinks are held to 60 ps, the sign-off bar for ASAP7, at the corners
# in SINK_CORNERS (all three unless it names fewer), and every pin of the
# trees to the library's 320 ps. With --bad the
# sinks are held to 20 ps at TT, which must fail.
set -u
cd "$(dirname "$0")/../.."
. tests/design.sh
if [ -z "${PNR_CMD:-}" ]; then
  echo "PNR_CMD is not set: run this through make"
  exit 1
fi
out=build/verif/clock_slew
sink_limit=60
corners="SS TT FF"
if [ "${1:-}" = "--bad" ]; then
  out=build/verif/clock_slew_bad
  sink_limit=20
  corners=TT
fi
mkdir -p "$out"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
sink_corners=${SINK_CORNERS:-SS TT FF}
passed=0
failed=0

for corner in $corners; do
  lower=$(echo "$corner" | tr A-Z a-z)
  libs=""
  for vt in RVT LVT SLVT; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib* | grep -v _250407 | tr '\n' ' ')"
  done
  limit=320
  if [[ " $sink_corners " == *" $corner "* ]] || [ "${1:-}" = "--bad" ]; then
    limit=$sink_limit
  fi
  for job in "slice $slice_dir flow/constraints/xsp_slice func" "slice $slice_dir flow/constraints/xsp_slice scan_shift" \
             "top $top_final $constraints func" "top $top_final $constraints slices_off" \
             "top $top_final $constraints scan_shift"; do
    read -r level folder sdc_dir mode <<< "$job"
    level_libs="$libs $lib_dir/fakeram7_256x32.lib"
    if [ "$level" = slice ]; then
      level_libs="$level_libs $lib_dir/fakeram_256x64.lib"
    else
      level_libs="$level_libs $lib_dir/fakeram_256x128.lib $slice_views/xsp_slice_$lower.lib"
    fi
    log=$out/${level}_${mode}_$corner.log
    LEVEL=$level MODE=$mode CORNER=$corner SINK_LIMIT_PS=$limit TREE_LIMIT_PS=320 LIBS="$level_libs" \
      ODB_FILE=$folder/6_final.odb SPEF_FILE=$folder/6_final.spef SDC_FILE=$sdc_dir/$mode.sdc \
      $PNR_CMD tests/clocks/clock_slew.tcl > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^clock slew .*, 0 over$" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      grep -h "^FAIL\|rror" "$log" | head -3
    fi
    grep -h "^clock slew" "$log" || echo "FAIL clock slew $level $mode $corner: no result, see $log"
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
