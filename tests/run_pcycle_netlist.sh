#!/usr/bin/env bash
# Power-cycle bench on the newest netlists

set -u
cd "$(dirname "$0")/.."

top=$(tests/netlist.sh top newest) || { echo "no top netlist"; echo "0 passed, 1 failed"; exit 1; }
slice=$(tests/netlist.sh slice newest) || { echo "no slice netlist"; echo "0 passed, 1 failed"; exit 1; }
models=build/verif/pcycle/cells
tests/cell_models.sh "$models" > /dev/null || { echo "no cell models"; echo "0 passed, 1 failed"; exit 1; }
echo "Power-cycle bench on $top and $slice"
CELL_MODELS="$(echo "$models"/*.v)" tb/run_pcycle.sh "$top" "$slice"
