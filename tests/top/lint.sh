#!/bin/bash
# Lint both tops with the slice, or with the bench's stand-in until the slice exists
set -e
cd "$(dirname "$0")/../.."
slice_files=$(ls rtl/slice/*.sv 2>/dev/null || true)
if [ -z "$slice_files" ] || [ "$1" = "--stub" ]; then
  slice_files=tests/top/xsp_slice_stub.sv
fi

# Lint both tops
for top in xsp_top xsp_duo; do
  echo "lint: $top with ${slice_files//$'\n'/ }"
  verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $top \
    tests/top/lint.vlt rtl/common/xsp_pkg.sv $(ls rtl/common/*.sv | grep -v xsp_pkg) \
    rtl/top/*.sv $slice_files tb/models/*.v
done
echo "lint: clean"
