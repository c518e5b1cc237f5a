#!/usr/bin/env bash
# Sign-off of every level and the project's own scripts

# Runs the sign-off command on the slice, then on the top, then the project's
# own scripts on the routed results. It passes only when both levels say
# SIGNOFF PASS and every own script passes. SIGNOFF_FLAGS=--release applies
# the release bars.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
passed=0
failed=0

for level in xsp_slice xsp_top; do
  echo "== sign-off of $level"
  signoff run signoff/$level.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_FLAGS:-} | tee build/signoff/$level.log
  if tail -1 build/signoff/$level.log | grep -q '^SIGNOFF PASS'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "== the project's own scripts"
if make --no-print-directory signoff-own SCAN_STAGE=newest; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
