#!/usr/bin/env bash
# Clamp trace of release 1.0

set -euo pipefail
cd "$(dirname "$0")/../.."

release=$(realpath "${RELEASE:-build/release-1.0}")
trace=${TRACE_DIR:-/var/cache/xsp-11/trace/steps}
csv=${TRACE_CSV:-runs/release_1_2_clamp_trace.csv}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${TRACE_THREADS:-4}
saved=$release/build/xsp_top
slice_lef=$release/build/xsp_slice/views/xsp_slice.lef
steps=$trace/steps.tsv
work=$trace/work

# Take the layout tool from the project's tool settings, on the four threads that the top ran on
tool_setting() {
  make -s --no-print-directory -f tools/tools.mk PNR_THREADS=$threads --eval "trace-setting: ; @echo \$($1)" trace-setting
}
flow_vars=$(tool_setting PNR_FLOW_VARS)
pnr_cmd=$(tool_setting PNR_CMD)
echo "layout tool: $pnr_cmd"

mkdir -p "$trace" "$work"
: > "$steps"

# Write a netlist after each traced command
cat > "$work/trace_hook.tcl" <<'EOF'
# Netlist after each step

set ::trace_count 0

proc trace_netlist {command arguments} {
  incr ::trace_count
  set prefix [string range $::env(TRACE_STAGE) 0 2].$::trace_count
  set path [file join $::env(TRACE_DIR) ${prefix}_$command.v]
  write_verilog $path
  set list [open $::env(TRACE_LIST) a]
  puts $list [join [list $::env(TRACE_STAGE) "$prefix $command" $path [concat $command $arguments]] "\t"]
  close $list
}

# Wrap each command so that a netlist follows it
# Incremental global routes change no cells, so they are passed by.
foreach command $::env(TRACE_COMMANDS) {
  rename $command trace_inner_$command
  proc $command {args} [format {
    set result [uplevel 1 [list trace_inner_%1$s {*}$args]]
    if {[lsearch -glob $args -*_incremental] < 0} {
      trace_netlist %1$s $args
    }
    return $result
  } $command]
}

# Run the stage's own hook
if {$::env(TRACE_HOOK) ne ""} {
  source $::env(TRACE_HOOK)
}
EOF

cat > "$work/write_netlist.tcl" <<'EOF'
# Netlist of a saved database
read_db $::env(ODB_FILE)
write_verilog $::env(VERILOG_FILE)
EOF

flow_make() {
  local results=$1
  shift
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$release/src/flow/top/config.mk" \
    SLICE_VIEWS="$release/src/build/xsp_slice/views" RESULTS_DIR="$results" LOG_DIR="$results/logs" \
    REPORTS_DIR="$results/reports" OBJECTS_DIR="$results/objects" $flow_vars "$@"
}

write_netlist() {
  if ! ODB_FILE=$1 VERILOG_FILE=$2 $pnr_cmd "$work/write_netlist.tcl" > "$3" 2>&1; then
    tail -20 "$3"
    exit 1
  fi
}

saved_netlist() {
  echo "== $1: netlist of the saved database"
  write_netlist "$saved/$1.odb" "$trace/$1.v" "$work/$1.log"
  printf '%s\t%s.odb\t%s\tread_db\n' "$1" "$1" "$trace/$1.v" >> "$steps"
}

differ=""
replay() {
  local stage=$1 hook=$2 inputs=$3 commands=$4
  shift 4
  local run=$work/$stage
  echo "== $stage: replay with a netlist after $commands"
  rm -rf "${run:?}"
  mkdir -p "$run"
  for input in $inputs; do
    cp "$saved/$input" "$run/"
  done

  # Keep the stage's own hook behind the netlist hook
  local own
  own=$(flow_make "$run" "$@" "print-$hook" | sed -n "s/^$hook: *//p")
  if ! TRACE_STAGE=$stage TRACE_DIR=$trace TRACE_LIST=$steps TRACE_COMMANDS="$commands" TRACE_HOOK=$own \
      flow_make "$run" "$@" "$hook=$work/trace_hook.tcl" "do-$stage" > "$run/make.log" 2>&1; then
    tail -30 "$run/make.log"
    exit 1
  fi
  grep -h "^$stage " "$run/make.log" | tail -1

  # Compare the replayed database with the saved one
  write_netlist "$run/$stage.odb" "$run/$stage.v" "$run/netlist.log"
  saved_netlist "$stage"
  if cmp -s <(grep -v '^//' "$run/$stage.v") <(grep -v '^//' "$trace/$stage.v"); then
    echo "$stage: the replayed netlist equals the saved one"
  else
    echo "$stage: the replayed netlist differs from the saved one"
    differ="$differ $stage"
  fi
}

# Netlists of the stages before placement
for stage in 1_synth 2_1_floorplan 2_3_floorplan_tapcell 3_1_place_gp_skip_io 3_2_place_iop; do
  saved_netlist $stage
done

# Placement, clock tree and global route, step by step
replay 3_3_place_gp PRE_GLOBAL_PLACE_TCL "3_2_place_iop.odb 2_floorplan.sdc" \
  "remove_buffers buffer_ports global_placement"
replay 3_4_place_resized PRE_RESIZE_TCL "3_3_place_gp.odb 2_floorplan.sdc" \
  "repair_design repair_timing"
saved_netlist 3_place
replay 4_1_cts PRE_CTS_TCL "3_place.odb 3_place.sdc" \
  "repair_clock_inverters clock_tree_synthesis repair_timing" CORNERS="slow fast"
replay 5_1_grt PRE_GLOBAL_ROUTE_TCL "4_cts.odb 4_cts.sdc" \
  "global_route repair_design repair_timing repair_antennas" CORNERS="slow fast"

# Detailed route and finish
for stage in 5_2_route 6_final; do
  saved_netlist $stage
done

echo "== trace of $(grep -c '' "$steps") netlists"
status=0
python3 tests/iso/trace_clamps.py "$steps" "$slice_lef" --table "$trace/table.txt" --csv "$csv" || status=$?
if [ -n "$differ" ]; then
  echo "FAIL replays that differ from the saved stage:$differ"
  status=1
fi
exit $status
