#!/usr/bin/env bash
# Sign-off of both speed grades, side by side

# Each grade runs make signoff-grade in its own folder and log. The run passes
# only when both grades pass. SIGNOFF_FLAGS reaches both.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff

echo "== 1.0 GHz grade into build/signoff/grade-1000.log"
make --no-print-directory signoff-grade > build/signoff/grade-1000.log 2>&1 &
first=$!
echo "== 1.1 GHz grade into build/signoff/grade-1100.log"
make --no-print-directory grade-1100-signoff-grade > build/signoff/grade-1100.log 2>&1 &
second=$!

failed=0
for grade in 1000:$first 1100:$second; do
  if wait "${grade##*:}"; then
    echo "PASS grade ${grade%%:*}"
  else
    echo "FAIL grade ${grade%%:*}, see build/signoff/grade-${grade%%:*}.log"
    failed=$((failed + 1))
  fi
  grep -h '^SIGNOFF \|^[0-9]* passed, [0-9]* failed' "build/signoff/grade-${grade%%:*}.log" | tail -5
done
echo "$((2 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
