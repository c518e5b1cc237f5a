#!/usr/bin/env bash
# Level with its other units cut out, for the mutant proofs

set -u
tree=$1
top=$2
keep=$3
name=$4
prefix=$5
free=${6:-}

# Package first, then every module of the RTL
files=("$tree/rtl/common/xsp_pkg.sv")
for file in "$tree"/rtl/common/*.sv "$tree"/rtl/slice/*.sv "$tree"/rtl/top/*.sv; do
  [ "$file" != "$tree/rtl/common/xsp_pkg.sv" ] && files+=("$file")
done

# Cut every module that the level does not keep
boxes=()
cuts=()
for module in $(grep -ho '^module [A-Za-z0-9_]*' "$tree"/rtl/*/*.sv | awk '{print $2}' | sort -u); do
  if [ "$module" != "$top" ] && ! [[ " $keep " == *" $module "* ]]; then
    boxes+=(--blackboxed-module "$module")
    cuts+=("t:$module")
  fi
done

# Expose every flop as an output, less the free ones, whose values may
# differ from the original's while the level's outputs do not
exposed="w:*"
for register in $free; do
  exposed="$exposed w:$register %d"
done

yosys -q -l "$prefix.log" -p "
read_verilog -sv -lib $tree/tb/models/fakeram7_256x32.v $tree/tb/models/fakeram_256x64.v $tree/tb/models/fakeram_256x128.v
read_verilog $tree/tb/models/asap7_cells.v
read_slang --top $top --ignore-timing --ignore-assertions ${boxes[*]} -I$tree/rtl/common ${files[*]}
hierarchy -top $top
proc
flatten
expose -evert ${cuts[*]}
delete =A:blackbox
opt_clean
expose -dff $exposed
rename $top $name
setundef -zero -init
write_rtlil $prefix.il
write_json $prefix.json
"
