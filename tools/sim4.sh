#!/bin/sh
# Four-state simulation
#
# Usage: tools/sim4.sh TOP [--netlist] [--random-start SEED MODULE] FILES-AND-OPTIONS...
# Runs the four-state simulator on TOP. With --netlist, cell timing paths and
# checks are switched off, since the project simulates netlists without delays.
# With --random-start, the state of every instance of MODULE starts from values
# drawn with SEED, and the rest of the run stays in four states. SIM_THREADS
# (default 2) caps the simulator's threads, so that runs side by side share the
# machine.
top=$1
shift
threads=${SIM_THREADS:-2}
options="--threads $threads --build-threads $threads"
if [ "${1:-}" = "--netlist" ]; then
  shift
  options="$options -nospecify"
fi
if [ "${1:-}" = "--random-start" ]; then
  options="$options --two-state=random:$2 --two-state-module $3"
  shift 3
fi
exec poppy sim --top "$top" $options "$@"
