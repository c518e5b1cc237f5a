#!/usr/bin/env python3
# Clamp losses step by step

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

SLICES = [f"u_slice{index}" for index in range(4)]
SLICE_CELL = "xsp_slice"
CLAMP_NAME = re.compile(r"u_clamp(\d+)\.u_and_(\d+)$")
REPEATER_CELL = re.compile(r"(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path, top, slice_buses):
        self.path = path
        self.ranges = {}
        self.instances = {}
        self.connections = defaultdict(list)
        self.pin_net = {}
        with open(path) as handle:
            text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
        self.tokens = []
        self.numbers = set()
        for match in TOKEN.finditer(text):
            escaped, name, number, symbol = match.groups()
            if number is not None:
                self.numbers.add(len(self.tokens))
            self.tokens.append(next(group for group in match.groups() if group is not None))
        self.position = 0
        self.seek(top)
        self.parse_body()
        self.connect(slice_buses)

    def error(self, message):
        return NetlistError(f"{self.path}: {message} at token {self.position}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise self.error("the netlist ends inside the module")
        if expected is not None and token != expected:
            raise self.error(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def seek(self, top):
        for index in range(len(self.tokens) - 1):
            if self.tokens[index] == "module" and self.tokens[index + 1] == top:
                self.position = index + 2
                while self.take() != ";":
                    pass
                return
        raise NetlistError(f"{self.path}: no module {top}")

    def parse_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_body(self):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in DECLARATIONS:
                bus = self.parse_range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bus:
                        self.ranges[name] = bus
                    if self.take() == ";":
                        break
            elif word == "assign":
                bits = self.parse_expression()
                self.take("=")
                bits += self.parse_expression()
                self.take(";")
                for net in bits:
                    if net is not None:
                        self.connections[net].append(("assign", "="))
            elif re.match(r"[A-Za-z_]", word):
                self.parse_instance(word)
            else:
                raise self.error(f"unexpected '{word}'")

    def parse_expression(self):
        number = self.position in self.numbers
        token = self.take()
        if token == "{":
            if self.position in self.numbers and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.parse_concatenation()
                self.take("}")
                return inner * count
            return self.parse_concatenation()
        if number:
            size = token.split("'")[0] if "'" in token else ""
            return [None] * (int(size) if size else 32)
        if token in {"(", ")", "{", "}", "[", "]", ";", ",", ".", "="}:
            raise self.error(f"unexpected '{token}' in a connection")
        if self.peek() == "[":
            self.take()
            high = low = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
        elif token in self.ranges:
            high, low = self.ranges[token]
        else:
            return [token]
        step = -1 if high >= low else 1
        return [f"{token}[{bit}]" for bit in range(high, low + step, step)]

    def parse_concatenation(self):
        bits = self.parse_expression()
        while True:
            token = self.take()
            if token == "}":
                return bits
            if token != ",":
                raise self.error(f"unexpected '{token}' in a concatenation")
            bits += self.parse_expression()

    def parse_instance(self, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.parse_expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def connect(self, slice_buses):
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                if cell == SLICE_CELL and pin in slice_buses:
                    names = slice_buses[pin]
                    if len(names) != len(bits):
                        raise NetlistError(f"{self.path}: {name} pin {pin} has {len(bits)} bits, "
                                           f"the slice LEF {len(names)}")
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_name, net in zip(names, bits):
                    if net is not None:
                        self.connections[net].append((name, pin_name))
                        self.pin_net[(name, pin_name)] = net

    def cell(self, name):
        return self.instances[name][0] if name in self.instances else name

    def fanout(self, net, driver, chain=(), seen=None):
        # Loads of a net, looking through buffers and inverters
        seen = set() if seen is None else seen
        loads = []
        for instance, pin in self.connections.get(net, []):
            if (instance, pin) == driver:
                continue
            output = self.pin_net.get((instance, "Y"))
            if REPEATER_CELL.match(self.cell(instance)) and output and instance not in seen:
                seen.add(instance)
                loads += self.fanout(output, (instance, "Y"), chain + (instance,), seen)
            else:
                loads.append((chain, instance, pin))
        return loads


def read_lef(path):
    outputs = []
    buses = defaultdict(list)
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] == "PIN":
                pin = words[1]
                match = re.match(r"(.+)\[(\d+)\]$", pin)
                if match:
                    buses[match.group(1)].append(int(match.group(2)))
            elif len(words) > 1 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and pin:
                outputs.append(pin)
    if not outputs:
        raise NetlistError(f"{path}: no output pins")
    return outputs, {bus: [f"{bus}[{bit}]" for bit in sorted(bits, reverse=True)] for bus, bits in buses.items()}


def read_steps(path):
    steps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(fields):
                raise NetlistError(f"{path}:{number}: expected a stage, a step, a netlist and a command")
            steps.append(dict(zip(("stage", "step", "netlist", "command"), fields)))
    if not steps:
        raise NetlistError(f"{path}: no steps")
    return steps


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def repair_kind(command, buffer):
    # Name the repair that put a buffer in, from its step and its name
    tool = command.split()[0]
    if tool == "buffer_ports":
        return "port buffering"
    if tool == "global_placement":
        return "timing-driven placement (rebuffer)"
    if tool == "repair_design":
        return "repair_design long wire / slew"
    if tool == "repair_timing":
        return "hold repair" if buffer.startswith("hold") else "repair_timing rebuffer"
    return tool


def classify(netlist, slice_name, pin, clamp):
    net = netlist.pin_net.get((slice_name, pin))
    if net is None:
        return {"kind": "unconnected", "cell": "", "buffers": [], "gates": []}
    cell = netlist.cell(clamp) if clamp in netlist.instances else ""
    direct = [load for load in netlist.connections[net] if load != (slice_name, pin)]
    if cell and direct == [(clamp, "A")]:
        return {"kind": "intact", "cell": cell, "buffers": [], "gates": []}
    loads = netlist.fanout(net, (slice_name, pin))
    buffers = sorted({name for chain, instance, load_pin in loads for name in chain}, key=natural_key)
    gates = sorted({(instance, load_pin) for chain, instance, load_pin in loads if (instance, load_pin) != (clamp, "A")},
                   key=lambda gate: natural_key(gate[0]))
    if not cell:
        kind = "merged"
    elif not gates and (clamp, "A") in [(instance, load_pin) for chain, instance, load_pin in loads]:
        kind = "buffered"
    else:
        kind = "shared"
    return {"kind": kind, "cell": cell,
            "buffers": [(name, netlist.cell(name)) for name in buffers],
            "gates": [(instance, load_pin, netlist.cell(instance)) for instance, load_pin in gates]}


def signature(state):
    return (state["kind"], tuple(name for name, cell in state["buffers"]),
            tuple(name for name, pin, cell in state["gates"]))


def describe(step, state):
    buffers = "; ".join(f"{name} ({cell})" for name, cell in state["buffers"])
    gates = "; ".join(f"{name}/{pin} ({cell})" for name, pin, cell in state["gates"])
    if state["kind"] == "merged":
        how = f"clamp removed by {step['command'].split()[0]}"
        return (how + ", behind a buffer" if buffers else how), gates + (f" through {buffers}" if buffers else "")
    if state["kind"] == "buffered":
        kinds = sorted({repair_kind(step["command"], name) for name, cell in state["buffers"]})
        return f"buffer on the slice output net by {' and '.join(kinds)}", buffers
    if state["kind"] == "shared" and buffers:
        return "buffer on the slice output net, which drives other gates too", f"{gates} through {buffers}"
    if state["kind"] == "shared":
        return "other gates on the slice output net", gates
    return state["kind"], ""


def change(step, before, state):
    # What a later step did to an output that was already lost
    if state["kind"] != before["kind"]:
        how, gates = describe(step, state)
        return f"{how} ({gates})" if gates else how
    parts = []
    old = {name for name, cell in before["buffers"]}
    new = {name for name, cell in state["buffers"]}
    added = [(name, cell) for name, cell in state["buffers"] if name not in old]
    if added:
        kinds = sorted({repair_kind(step["command"], name) for name, cell in added})
        parts.append(f"{' and '.join(kinds)} added " + "; ".join(f"{name} ({cell})" for name, cell in added))
    removed = sorted(old - new, key=natural_key)
    if removed:
        parts.append(f"{step['command'].split()[0]} removed " + "; ".join(removed))
    if [gate[:2] for gate in before["gates"]] != [gate[:2] for gate in state["gates"]]:
        parts.append("now drives " + "; ".join(f"{name}/{pin} ({cell})" for name, pin, cell in state["gates"]))
    return ", ".join(parts)


def format_table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def find_clamps(netlist, outputs):
    clamps = []
    for index, slice_name in enumerate(SLICES):
        for pin in outputs:
            net = netlist.pin_net.get((slice_name, pin))
            loads = [load for load in netlist.connections.get(net, []) if load != (slice_name, pin)]
            match = CLAMP_NAME.match(loads[0][0]) if len(loads) == 1 else None
            if not match or int(match.group(1)) != index or loads[0][1] != "A":
                raise NetlistError(f"{netlist.path}: {slice_name}/{pin} is not alone on an A pin of u_clamp{index}: "
                                   f"{', '.join('/'.join(load) for load in loads[:3]) or 'no load'}")
            clamps.append((slice_name, pin, loads[0][0], netlist.cell(loads[0][0])))
    return clamps


def trace(steps, clamps, netlist, read):
    history = {key: [] for key in clamps}
    table = [["stage", "step", "clamps", "resized", "intact", "removed", "lost merged", "lost buffered",
              "lost other", "changed", "restored", "buffered by"]]
    mismatches = []
    first_cells = {clamp: cell for slice_name, pin, clamp, cell in clamps}
    previous_clamps = None
    for number, step in enumerate(steps):
        if number:
            netlist = read(step["netlist"])
        present = {name: cell for name, (cell, pins) in netlist.instances.items() if CLAMP_NAME.match(name)}
        resized = sum(1 for name, cell in present.items() if name in first_cells and cell != first_cells[name])
        counts = Counter()
        buffered_by = Counter()
        for key in clamps:
            state = classify(netlist, *key[:3])
            before = history[key][-1][1] if history[key] else None
            history[key].append((step, state))
            if state["kind"] == "intact":
                counts["intact"] += 1
                counts["restored"] += bool(before and before["kind"] != "intact")
            elif before is None or before["kind"] == "intact":
                counts[state["kind"]] += 1
                if state["kind"] == "buffered":
                    for kind in {repair_kind(step["command"], name) for name, cell in state["buffers"]}:
                        buffered_by[kind] += 1
            elif signature(before) != signature(state):
                counts["changed"] += 1
        removed = previous_clamps - len(present) if previous_clamps is not None else 0
        previous_clamps = len(present)
        table.append([step["stage"], step["step"], len(present), resized, counts["intact"], removed,
                      counts["merged"], counts["buffered"], counts["shared"] + counts["unconnected"],
                      counts["changed"], counts["restored"],
                      ", ".join(f"{kind} {count}" for kind, count in sorted(buffered_by.items()))])
        print(f"{step['step']}: {len(present)} clamps ({resized} resized), {counts['intact']} intact; "
              f"lost {counts['merged']} merged, {counts['buffered']} buffered, {counts['shared']} other")

        # Hold a saved stage against the last replayed step of that stage
        replayed = steps[number - 1] if number else None
        if step["command"] == "read_db" and replayed and replayed["stage"] == step["stage"] \
                and replayed["command"] != "read_db":
            differ = sum(1 for key in clamps if history[key][-2][1] != history[key][-1][1])
            if differ or table[-2][2:5] != table[-1][2:5]:
                mismatches.append(step["stage"])
                print(f"FAIL replay of {step['stage']} differs from the saved database: {differ} outputs differ; "
                      f"replay {table[-2][2]} clamps, {table[-2][4]} intact, saved {table[-1][2]} clamps, "
                      f"{table[-1][4]} intact")
            else:
                print(f"replay of {step['stage']} ({replayed['step']}) matches the saved database "
                      f"for all {len(clamps)} outputs")
    return history, table, mismatches


def write_csv(path, source, clamps, history):
    finals = Counter()
    with open(path, "w", newline="") as handle:
        handle.write(f"# written by tests/iso/trace_clamps.py from {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["slice", "pin", "clamp", "first_step_lost", "how", "gates", "resized", "later", "final"])
        for key in clamps:
            slice_name, pin, clamp, first_cell = key
            events = history[key]
            resized = next((f"{step['step']} ({state['cell']})" for step, state in events
                            if state["cell"] and state["cell"] != first_cell), "")
            lost = next((index for index, (step, state) in enumerate(events) if state["kind"] != "intact"), None)
            later = []
            if lost is not None:
                for (step_before, before), (step, state) in zip(events[lost:], events[lost + 1:]):
                    saved = step["command"] == "read_db" and step["stage"] == step_before["stage"]
                    if signature(before) != signature(state) and not saved:
                        later.append(f"{step['step']}: {change(step, before, state)}")
            how, gates = describe(*events[lost]) if lost is not None else ("intact", "")
            final = events[-1][1]["kind"]
            finals[final] += 1
            writer.writerow([slice_name, pin, clamp, events[lost][0]["step"] if lost is not None else "", how, gates,
                             resized, " | ".join(later), final])
    return finals


def main():
    parser = argparse.ArgumentParser(description="Trace the slice output clamps through the layout's steps")
    parser.add_argument("steps", help="tab-separated lines: stage, step, netlist, command")
    parser.add_argument("slice_lef")
    parser.add_argument("--table", required=True, help="per-step table (text)")
    parser.add_argument("--csv", required=True, help="first loss of each slice output (CSV)")
    parser.add_argument("--top", default="xsp_top")
    arguments = parser.parse_args()

    outputs, slice_buses = read_lef(arguments.slice_lef)
    outputs.sort(key=natural_key)
    steps = read_steps(arguments.steps)
    print(f"{SLICE_CELL}: {len(outputs)} outputs; {len(steps)} netlists in {arguments.steps}")

    # Take each output's clamp from the first netlist
    def read(path):
        return Netlist(path, arguments.top, slice_buses)
    first = read(steps[0]["netlist"])
    clamps = find_clamps(first, outputs)
    print(f"{steps[0]['step']}: {len(clamps)} slice outputs, each alone on its clamp's A pin")

    # Classify every output after every step
    history, table, mismatches = trace(steps, clamps, first, read)
    text = format_table(table)
    with open(arguments.table, "w") as handle:
        handle.write(text)
    print(text, end="")

    # Write the first loss of every output
    finals = write_csv(arguments.csv, arguments.steps, clamps, history)
    print(f"{arguments.csv}: {len(clamps)} outputs; at {steps[-1]['step']}: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(finals.items())))
    if mismatches:
        print(f"FAIL replays that differ from their saved stage: {', '.join(mismatches)}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
