#!/usr/bin/env bash
# Top timing on the slice's views against flat timing

# PNR_CMD runs a Tcl script in the layout tool, as tools/tools.mk defines it.
# SLICE_VIEWS names another folder of views to compare, and COMPARE_OUT
# another folder for the results. DESIGN names the top, xsp_top by default,
# and CONSTRAINTS the folder of its modes' constraints.
set -u
cd "$(dirname "$0")/../.."
if [ -z "${PNR_CMD:-}" ]; then
  echo "PNR_CMD is not set"
  exit 1
fi
out=${COMPARE_OUT:-build/handoff/compare}
views=${SLICE_VIEWS:-build/xsp_slice/views}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
rm -f "$out"/*.csv "$out"/*.log "$out"/summary.txt "$out"/trace_failures.txt
start=$(date +%s)

# Check the routed databases and the views
export DESIGN=${DESIGN:-xsp_top}
export CONSTRAINTS=${CONSTRAINTS:-flow/constraints/xsp_top}
export SLICE_NETLIST=${SLICE_NETLIST:-build/xsp_slice/6_final.v}
export TOP_NETLIST=${TOP_NETLIST:-${TOP_FINAL_DIR:-build/xsp_top}/6_final.v}
export SLICE_SPEF=${SLICE_SPEF:-build/xsp_slice/6_final.spef}
export TOP_SPEF=${TOP_SPEF:-${TOP_FINAL_DIR:-build/xsp_top}/6_final.spef}
for file in "$SLICE_NETLIST" "$TOP_NETLIST" "$SLICE_SPEF" "$TOP_SPEF" \
            "$views/xsp_slice_ss.lib" "$views/xsp_slice_ff.lib"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "views from $views, results in $out"

# Take the kit's libraries and the slice's view of one corner
use_corner() {
  LIBS=""
  for vt in RVT LVT SLVT; do
    LIBS="$LIBS $(ls $lib_dir/asap7sc7p5t_*_${vt}_$1_nldm_2*.lib* | tr '\n' ' ')"
  done
  export LIBS="$LIBS $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib"
  export SLICE_LIB=$views/xsp_slice_$(echo "$1" | tr 'A-Z' 'a-z').lib
}

# Time every mode at both corners in both views
modes="func slices_off scan_shift"
corners="SS FF"
passed=0
failed=0
for corner in $corners; do
  use_corner "$corner"
  for mode in $modes; do
    for view in model flat; do
      name=${view}_${mode}_$corner
      echo "timing $mode at $corner, $view"
      VIEW=$view MODE=$mode CORNER=$corner OUT=$out/$name.csv \
        $PNR_CMD flow/handoff/compare_views.tcl > "$out/$name.log" 2>&1
      if grep -q "^PASS $view $mode $corner" "$out/$name.log" && [ -s "$out/$name.csv" ]; then
        passed=$((passed + 1))
        grep "^worst:" "$out/$name.log"
      else
        failed=$((failed + 1))
        echo "FAIL $name"
        grep -E "^FAIL|Error|ERROR" "$out/$name.log" | head -5
      fi
    done
  done
done

# Tabulate the sessions, and list the ports whose model slack exceeds the
# flat slack most in each group
echo "summarizing"
python3 - "$out" "$modes" "$corners" > "$out/summary.txt" <<'EOF'
import csv, math, os, re, sys

out, modes, corners = sys.argv[1], sys.argv[2].split(), sys.argv[3].split()
# The views split each port net at the pin, which moved port slack by up to
# 3.9 ps either way when the comparison was first run. More than this, or a
# port that only the flat netlist times, is taken as a fault of the views.
OPTIMISM_LIMIT_PS = 5.0
optimistic = []
groups = ['in_data', 'in_valid', 'in_first', 'tw_*', 'ctl_*', 'rb_*', 'sts_*', 'scan_*', 'slice_rst', 'test_mode']
missing = []

def group_of(port):
    base = re.sub(r'\[\d+\]$', '', port)
    for group in groups:
        if group == base or (group.endswith('*') and base.startswith(group[:-1])):
            return group
    return base

def value(text):
    return math.inf if text == 'untimed' else float(text)

def read(view, mode, corner):
    path = os.path.join(out, f'{view}_{mode}_{corner}.csv')
    if not os.path.exists(path):
        missing.append(f'{path}: no file')
        return None, None, {}
    worst, top, ports = None, None, {}
    with open(path) as file:
        for row in csv.DictReader(file):
            try:
                figures = (value(row['setup_ps']), value(row['hold_ps']))
            except ValueError:
                missing.append(f'{path}: {row["instance"]}/{row["port"]} has no number')
                continue
            if row['kind'] == 'worst':
                worst = figures + (row['setup_end'], row['hold_end'])
            elif row['kind'] == 'top':
                top = figures
            else:
                ports[row['instance'] + '/' + row['port']] = figures
    if worst is None or not all(math.isfinite(figure) for figure in worst[:2]):
        missing.append(f'{path}: no worst slack')
    if top is None or not all(math.isfinite(figure) for figure in top):
        missing.append(f'{path}: no worst slack outside the slices')
    if not ports:
        missing.append(f'{path}: no ports')
    return worst, top, ports

def text(figure):
    return 'untimed' if math.isinf(figure) else f'{figure:.1f}'

def gap(model, flat):
    if math.isinf(model) and math.isinf(flat):
        return None
    return model - flat

def gap_text(difference):
    if difference is None:
        return '-'
    if math.isinf(difference):
        return 'flat only' if difference > 0 else 'model only'
    return f'{difference:+.1f}'

print('Worst slack (ps), model and flat, and model minus flat, over every path')
print('and over the paths that pass the top\'s own cells or outputs')
print()
line = '{:<11} {:<6} {:<8} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8}  {}'
print(line.format('mode', 'corner', 'paths', 'setup', 'setup', 'diff', 'hold', 'hold', 'diff', 'flat worst setup / hold endpoint'))
print(line.format('', '', '', 'model', 'flat', '', 'model', 'flat', '', ''))
tables = {}
for mode in modes:
    for corner in corners:
        model_worst, model_top, model_ports = read('model', mode, corner)
        flat_worst, flat_top, flat_ports = read('flat', mode, corner)
        tables[mode, corner] = (model_ports, flat_ports)
        if model_worst is not None and flat_worst is not None:
            print(line.format(mode, corner, 'all', text(model_worst[0]), text(flat_worst[0]), gap_text(model_worst[0] - flat_worst[0]),
                              text(model_worst[1]), text(flat_worst[1]), gap_text(model_worst[1] - flat_worst[1]),
                              f'{flat_worst[2]} / {flat_worst[3]}'))
        if model_top is not None and flat_top is not None:
            print(line.format(mode, corner, 'top', text(model_top[0]), text(flat_top[0]), gap_text(model_top[0] - flat_top[0]),
                              text(model_top[1]), text(flat_top[1]), gap_text(model_top[1] - flat_top[1]), ''))

print()
print('Slice ports by group (ps): worst slack of every copy, and the largest')
print('optimism (model minus flat) with its port. "flat only" marks a port')
print('that only the flat netlist times, "model only" one that only the model times.')
print()
line = '{:<11} {:<6} {:<10} {:>8} {:>8} {:>10}  {:<24} {:>8} {:>8} {:>10}  {}'
print(line.format('mode', 'corner', 'group', 'setup', 'setup', 'optim.', 'at', 'hold', 'hold', 'optim.', 'at'))
print(line.format('', '', '', 'model', 'flat', '', '', 'model', 'flat', '', ''))
traces = {}
for (mode, corner), (model_ports, flat_ports) in tables.items():
    if model_ports and flat_ports:
        for name in sorted(set(model_ports) ^ set(flat_ports)):
            missing.append(f'{mode} {corner}: {name} is in one view only')
    for group in groups:
        names = [name for name in model_ports if name in flat_ports and group_of(name.split('/', 1)[1]) == group]
        if not names:
            continue
        cells = []
        for side in (0, 1):
            model_worst = min(model_ports[name][side] for name in names)
            flat_worst = min(flat_ports[name][side] for name in names)
            gaps = [(gap(model_ports[name][side], flat_ports[name][side]), name) for name in names]
            gaps = [item for item in gaps if item[0] is not None]
            largest, at = max(gaps) if gaps else (None, '-')
            if largest is not None and largest > 0:
                traces.setdefault((mode, corner), set()).add(at)
            if largest is not None and largest > OPTIMISM_LIMIT_PS:
                how = ('only the flat netlist times it' if math.isinf(largest)
                       else f'the model is {largest:.1f} ps more optimistic than flat')
                optimistic.append(f'{mode} {corner} {("setup", "hold")[side]} at {at}: {how}')
            cells += [text(model_worst), text(flat_worst), gap_text(largest), at if largest is not None else '-']
        print(line.format(mode, corner, group, *cells))

print()
for (mode, corner), names in sorted(traces.items()):
    print(f'trace {mode} {corner} ' + ' '.join(sorted(names)))
for problem in missing:
    print(f'missing: {problem}')
for problem in optimistic:
    print(f'optimistic: {problem}')
EOF
summary_status=$?
grep -v "^trace " "$out/summary.txt"
if [ $summary_status -ne 0 ] || grep -q "^missing:" "$out/summary.txt"; then
  failed=$((failed + 1))
fi
if grep -q "^optimistic:" "$out/summary.txt"; then
  echo "FAIL the slice's views are optimistic at $(grep -c '^optimistic:' "$out/summary.txt") port groups"
  failed=$((failed + 1))
fi

# Report the paths through the most optimistic ports in both views
grep "^trace " "$out/summary.txt" | while read -r _ mode corner names; do
  use_corner "$corner"
  for view in model flat; do
    echo "tracing $mode at $corner, $view"
    paths=$out/paths_${view}_${mode}_$corner.log
    VIEW=$view MODE=$mode CORNER=$corner OUT=$out/trace.csv TRACE_PORTS="$names" \
      $PNR_CMD flow/handoff/compare_views.tcl 2>&1 | sed -n '/^trace /,$p' > "$paths"
    if ! grep -q "^PASS" "$paths"; then
      echo "FAIL tracing $mode at $corner, $view"
      echo "$mode $corner $view" >> "$out/trace_failures.txt"
    fi
  done
done
rm -f "$out/trace.csv"
if [ -f "$out/trace_failures.txt" ]; then
  failed=$((failed + $(wc -l < "$out/trace_failures.txt")))
fi

echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ $failed -eq 0 ]
