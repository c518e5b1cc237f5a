#!/usr/bin/env bash
# Netlist of one level for simulation

set -u
cd "$(dirname "$0")/.."
level=$1
stage=$2
placed_db=build/$level/3_place.odb
final=build/$level/6_final.v

# The top's final layout may lie in a folder of its own, as an ECO of an
# earlier layout, and is then the newest netlist whatever the dates
if [ "$level" = xsp_top ] && [ "${TOP_FINAL_DIR:-build/xsp_top}" != build/xsp_top ]; then
  final=$TOP_FINAL_DIR/6_final.v
  if [ "$stage" = newest ]; then
    if [ ! -f "$final" ]; then
      echo "no final netlist $final" >&2
      exit 1
    fi
    echo "$final"
    exit 0
  fi
fi

# Take the routed netlist when it is newer than the placement
if [ "$stage" = newest ] && [ -f "$final" ] && { [ ! -f "$placed_db" ] || [ "$final" -nt "$placed_db" ]; }; then
  echo "$final"
  exit 0
fi
if [ ! -f "$placed_db" ]; then
  echo "no placed database $placed_db" >&2
  exit 1
fi

# Write the placed netlist once per database, without tap cells
out=build/verif/netlist/${level}_place.v
mkdir -p "$(dirname "$out")"
if [ ! -f "$out" ] || [ "$placed_db" -nt "$out" ]; then
  echo "Writing $out from $placed_db" >&2
  if ! ODB_FILE=$placed_db VERILOG_FILE=$out.tmp $PNR_CMD flow/slice/netlist.tcl > "$out.log" 2>&1; then
    tail -5 "$out.log" >&2
    rm -f "$out.tmp"
    exit 1
  fi
  mv "$out.tmp" "$out"
fi
echo "$out"
