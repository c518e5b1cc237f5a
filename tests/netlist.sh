#!/usr/bin/env bash
# Netlist of one level for simulation

# Usage: tests/netlist.sh top|slice placed|newest
set -u
cd "$(dirname "$0")/.."
. tests/design.sh
level=$1
stage=$2
case $level in
  top) name=$design; folder=$top_build; final_folder=$top_final ;;
  slice) name=xsp_slice; folder=$slice_dir; final_folder=$slice_dir ;;
  *) echo "no level $level, give top or slice" >&2; exit 1 ;;
esac
placed_db=$folder/3_place.odb
final=$final_folder/6_final.v

# The top's final layout may lie in a folder of its own, as an ECO of an
# earlier layout, and is then the newest netlist whatever the dates
if [ "$final_folder" != "$folder" ]; then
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
out=build/verif/netlist/${name}_place.v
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
