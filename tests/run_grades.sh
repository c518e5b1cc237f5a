#!/usr/bin/env bash
# Sign-off of both speed grades and the derivative, side by side

# Each design runs make in its own folder with its own log: the 1.0 GHz grade
# in this checkout, the 1.1 GHz grade in build/grade-1100 and the two-slice
# derivative in build/duo. The run passes only when all three pass.
# SIGNOFF_FLAGS reaches all of them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
started=$(date +%s)

# Give each design a third of the machine's cores, and each sign-off run as
# many threads. Every layout step keeps its own thread count, so that the
# layouts stay as released, and runs on its design's cores alone.
cores=$(nproc)
share=$((cores / 3))
if [ "$share" -lt 1 ]; then
  echo "FAIL $cores cores, too few for three designs"
  echo "0 passed, 3 failed"
  exit 1
fi
export SIGNOFF_CORES=$share
core_set() {
  echo "$(($1 * share))-$(($1 * share + share - 1))"
}
echo "== $cores cores: $share for each design and for each of its sign-off runs"

# Make the trees of the 1.1 GHz grade and the derivative
make --no-print-directory grade-1100-tree duo-tree || { echo "FAIL no trees for the grade and the derivative"; exit 1; }

# 1.0 GHz grade, with a mark once its slice is built, which the derivative places
rm -f build/signoff/slice_built build/signoff/xsp_slice.log
echo "== 1.0 GHz grade on cores $(core_set 0) into build/signoff/grade-1000.log"
(
  taskset -pc "$(core_set 0)" $BASHPID > /dev/null
  make --no-print-directory slice && date > build/signoff/slice_built
  make --no-print-directory signoff-grade
) > build/signoff/grade-1000.log 2>&1 &
first=$!

echo "== 1.1 GHz grade on cores $(core_set 1) into build/signoff/grade-1100.log"
taskset -c "$(core_set 1)" make --no-print-directory grade-1100-signoff-grade > build/signoff/grade-1100.log 2>&1 &
second=$!

# The derivative places the 1.0 GHz grade's slice, and its levels check reads
# that slice's sign-off run, so it waits for each
wait_for() {
  local what=$1 test=$2
  echo "waiting for $what"
  until eval "$test"; do
    if ! kill -0 "$first" 2> /dev/null && ! eval "$test"; then
      echo "FAIL the 1.0 GHz grade ended without $what"
      return 1
    fi
    sleep 30
  done
  echo "$what after $(($(date +%s) - started)) s"
}
echo "== derivative on cores $(core_set 2) into build/signoff/duo.log"
(
  taskset -pc "$(core_set 2)" $BASHPID > /dev/null
  wait_for "the 1.0 GHz grade's slice" "[ -f build/signoff/slice_built ]" || exit 1
  make --no-print-directory duo-top duo-ram-views || exit 1
  wait_for "the sign-off of the 1.0 GHz grade's slice" \
    "[ -f build/signoff/xsp_slice.log ] && tail -1 build/signoff/xsp_slice.log | grep -q '^SIGNOFF '" || exit 1
  make --no-print-directory duo-signoff-grade
) > build/signoff/duo.log 2>&1 &
third=$!

failed=0
for design in grade-1000:$first grade-1100:$second duo:$third; do
  name=${design%%:*}
  if wait "${design##*:}"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see build/signoff/$name.log"
    failed=$((failed + 1))
  fi
  grep -h '^SIGNOFF \|^[0-9]* passed, [0-9]* failed' "build/signoff/$name.log" | tail -5
done
echo "$((3 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
