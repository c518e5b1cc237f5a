# Design under test, sourced by the check scripts

# The make rules give the top's name and folders. Without them the full size's
# apply, as laid out in this checkout.
design=${DESIGN_NAME:-xsp_top}
top_build=${TOP_BUILD_DIR:-build/$design}
top_final=${TOP_FINAL_DIR:-$top_build}
slice_dir=${SLICE_DIR:-build/xsp_slice}
slice_views=${SLICE_VIEWS:-$slice_dir/views}
constraints=${TOP_CONSTRAINTS_DIR:-flow/constraints/xsp_top}

# Count the slices of a top netlist, its instances of xsp_slice
slice_count() {
  grep -c '^ *xsp_slice ' "$1"
}

# Count the scan chains of a top netlist, the width of its scan_in port
chain_count() {
  sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*$/\1/p' "$1" | awk '{ print $1 + 1; exit }'
}

# Write the design's bench settings, the defines of the top-level bench that
# its design file names, for the project's own benches to include first
bench_header() {
  local bench
  bench=$(python3 - "designs/$design.json" <<'PY'
import json, re, sys
bench = json.load(open(sys.argv[1]))["bench"]
for path in bench["files"]:
    if re.search(rf"^module\s+{bench['top']}\b", open(path).read(), re.M):
        print(path)
PY
  )
  [ -n "$bench" ] || { echo "no bench top in designs/$design.json" >&2; return 1; }
  grep -E '^`define XSP_BENCH_(DUT|ID|SLICES|SPACING) ' "$bench" > "$1"
  grep -q '^`define XSP_BENCH_DUT ' "$1" || { echo "no XSP_BENCH_DUT in $bench" >&2; return 1; }
}

# Check that the bench settings count the slices of a top netlist
bench_matches() {
  local declared counted
  declared=$(sed -n 's/^`define XSP_BENCH_SLICES \([0-9]*\).*$/\1/p' "$1")
  counted=$(slice_count "$2")
  if [ "$declared" != "$counted" ]; then
    echo "the bench settings give ${declared:-no} slices, $2 has $counted" >&2
    return 1
  fi
}
