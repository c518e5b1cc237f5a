#!/usr/bin/env bash
# Landing checks

# Each step runs from the project root and counts as one test. Every step runs
# even after a failure, so that one landing shows all that is broken.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/     /'
  fi
}

# Pass only if a sign-off run printed its verdict and it is not a failure
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Reference model and RAM models
step model make -s test-model
step ram-models make -s test-ram-models

# Sign-off's RAM views, then testbench, coverage and mutants at both levels
step ram-views make -s ram-views
step top-bench signoff_step signoff/xsp_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step slice-bench signoff_step signoff/xsp_slice.toml --only lock,design,bench,coverage --out build/signoff/ci_slice

# Slice flow through placement, with its guards, floorplan check and equivalence
step slice-place make -s slice-place
step slice-check make -s slice-check
step slice-check-test make -s slice-check-test
step slice-equiv make -s slice-equiv

# Top flow through placement
step top-place make -s top-place

# The project's own checks on the placed levels, and the scan check on a bad chain
step check-scan make -s check-scan
step check-scan-test make -s check-scan-test
step check-reset4 make -s check-reset4
step check-layout make -s check-util check-channels check-region check-slvt check-die check-die-test
step check-spares make -s check-spares check-spares-test
step check-reset-edges make -s check-reset-edges check-reset-edges-test RESET_EDGES_STAGE=synth

# Constraints and taps on each placed level
step slice-early signoff_step signoff/xsp_slice.toml --early build/xsp_slice/3_place.def --out build/signoff/ci_slice_early
step top-early signoff_step signoff/xsp_top.toml --early build/xsp_top/3_place.def --out build/signoff/ci_top_early

# The 1.1 GHz grade through placement in its own tree, and its early checks
step grade-place make -s grade-1100-ram-views grade-1100-slice-place grade-1100-top-place
step grade-slice-early bash -c "cd build/grade-1100 && signoff run signoff/xsp_slice_1100.toml \
  --early build/xsp_slice/3_place.def --out build/signoff/ci_slice_early | tee /dev/stderr | tail -1 \
  | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"
step grade-top-early bash -c "cd build/grade-1100 && signoff run signoff/xsp_top_1100.toml \
  --early build/xsp_top/3_place.def --out build/signoff/ci_top_early | tee /dev/stderr | tail -1 \
  | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"

# The two-slice derivative through placement in its own tree, on the 1.0 GHz
# grade's slice, with its early checks, its floorplan's channels, top region,
# die and SLVT share, and the scan shift through its 12 chains
step duo-place make -s duo-ram-views duo-top-place
step duo-early bash -c "cd build/duo && signoff run signoff/xsp_duo.toml \
  --early build/xsp_duo/3_place.def --out build/signoff/ci_duo_early | tee /dev/stderr | tail -1 \
  | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"
step duo-layout make -s duo-check-channels duo-check-region duo-check-die duo-check-slvt duo-check-scan

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
