#!/usr/bin/env bash
# Sign-off of every level and the project's own scripts

# Runs the sign-off command on the slice, then on the top, then the project's
# own scripts on the routed results. It passes only when every level says
# SIGNOFF PASS and every own script passes. SIGNOFF_FLAGS=--release applies
# the release bars. SIGNOFF_LEVELS names the levels of a design that places a
# hardened slice signed off elsewhere, such as the derivative's xsp_duo alone,
# whose levels check reads that slice's run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
passed=0
failed=0

# SIGNOFF_SUFFIX names the speed grade's configurations (_1100), empty for 1.0 GHz
for level in ${SIGNOFF_LEVELS:-xsp_slice xsp_top}; do
  config=$level${SIGNOFF_SUFFIX:-}
  echo "== sign-off of $config"
  signoff run signoff/$config.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_FLAGS:-} | tee build/signoff/$config.log
  if tail -1 build/signoff/$config.log | grep -q '^SIGNOFF PASS'; then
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
