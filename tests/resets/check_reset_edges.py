#!/usr/bin/env python3
# Reset pins reach state only at clock edges

import argparse
import glob
import gzip
import os
import re
import sys
import time
from collections import Counter, defaultdict, deque, namedtuple

# Keep the imported script's folder free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "handoff"))
from check_clamps import (Function, LibertyError, Module, NetlistError, bus_bits, constant_value,  # noqa: E402
                          display, gate_behaviour, natural_key, read_lef_outputs, tokenize)

# Each synchronizer with the reset pin that it takes and the clock that it runs on
SYNCHRONIZERS = [
    ("u_rst_core_sync", "rst_core_n", "clk_core"),
    ("u_rst_reg_sync", "rst_reg_n", "clk_reg"),
    ("u_rst_core_reg_sync", "rst_core_n", "clk_reg"),
    ("u_rst_reg_core_sync", "rst_reg_n", "clk_core"),
]
FIRST_STAGE = "u_stage1"
SECOND_STAGE = "u_stage2"
OUTPUT_SELECT = "u_bypass_select"
HOLD_SELECT = "u_hold_select"
RESET_PIN = "RESETN"
DATA_PIN = "D"
FUNCTIONAL = {"test_mode": 0, "scan_en": 0}
SLICE_CLOCK = "clk_core"
SHOWN_PER_ARC = 10
KIND_WORDS = {"gate": "clock gate"}

LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_THRESHOLDS = ["RVT", "LVT", "SLVT"]
GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
PIN_ATTRIBUTES = {"direction", "function", "clock", "clock_gate_clock_pin", "clock_gate_enable_pin",
                  "clock_gate_test_pin", "clock_gate_out_pin"}
STORAGE_ATTRIBUTES = {"clocked_on", "next_state", "clear", "preset", "enable", "data_in"}
STORAGE_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"}
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


class CheckError(Exception):
    pass


Synchronizer = namedtuple("Synchronizer", "name reset clock first second edge select output_pin output_net")


class CellView:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.directions = {}
        self.functions = {}
        self.clock_flags = set()
        self.gate_roles = {}
        self.storage = set()
        self.expressions = defaultdict(list)
        self.integrated_gate = False
        self.kind = None
        self.clocks = set()
        self.asynchronous = set()

    def settle(self):
        # Sort the cell into logic, flop, latch, clock gate or macro, and name its clock pins
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.integrated_gate or "statetable" in self.storage:
            self.kind = "gate"
            self.clocks = {self.gate_roles.get("clock_gate_clock_pin")} - {None}
            if "clock_gate_out_pin" not in self.gate_roles:
                raise LibertyError(f"{self.path}: clock gate {self.name} has no clock_gate_out_pin")
        elif self.storage & {"ff", "ff_bank"}:
            self.kind = "flop"
            self.clocks = names_in(self.expressions["clocked_on"])
        elif self.storage & {"latch", "latch_bank"}:
            self.kind = "latch"
            self.clocks = names_in(self.expressions["enable"])
        elif self.storage or self.clock_flags:
            self.kind = "macro"
            self.clocks = set(self.clock_flags)
        else:
            self.kind = "logic"
            missing = [pin for pin in outputs if pin not in self.functions]
            if missing or not outputs:
                raise LibertyError(f"{self.path}: {self.name} has no function for {', '.join(missing) or 'any output'}")
            return
        self.asynchronous = names_in(self.expressions["clear"]) | names_in(self.expressions["preset"])
        if not self.clocks:
            raise LibertyError(f"{self.path}: {self.kind} {self.name} has no clock pin")
        unknown = (self.clocks | self.asynchronous) - set(self.directions)
        if unknown:
            raise LibertyError(f"{self.path}: {self.name} names pins {', '.join(sorted(unknown))} that it lacks")


def names_in(expressions):
    return {word for text in expressions for word in NAME.findall(text)}


def base_pin(pin):
    return pin.split("[")[0]


def read_liberty(paths, cells):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" in line:
                    match = GROUP.match(line)
                    kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else (None, None)
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = CellView(name, path)
                        cells[name] = cell
                    elif kind in STORAGE_GROUPS and cell is not None and len(stack) == 3:
                        cell.storage.add(kind)
                elif ":" in line and cell is not None and stack and ATTRIBUTE.match(line):
                    attribute, value = ATTRIBUTE.match(line).groups()
                    kind, name = stack[-1]
                    if kind in ("pin", "bus") and attribute in PIN_ATTRIBUTES:
                        pin = base_pin(name)
                        if attribute == "direction":
                            cell.directions[pin] = value
                        elif attribute == "function":
                            try:
                                cell.functions[pin] = Function(value)
                            except LibertyError as error:
                                raise LibertyError(f"{path}: cell {cell.name} pin {pin}: {error}")
                        elif attribute == "clock":
                            if value == "true":
                                cell.clock_flags.add(pin)
                        elif value == "true":
                            cell.gate_roles[attribute] = pin
                    elif kind in STORAGE_GROUPS and attribute in STORAGE_ATTRIBUTES:
                        cell.expressions[attribute].append(value)
                    elif kind == "cell" and attribute == "clock_gating_integrated_cell":
                        cell.integrated_gate = True
                for _ in range(line.count("}")):
                    if stack:
                        kind, name = stack.pop()
                        if kind == "cell":
                            cell = None
        if stack:
            raise LibertyError(f"{path}: {plural(len(stack), 'group')} left open at the end")
    return cells


def standard_libraries(directory):
    paths = []
    for family in LIBERTY_FAMILIES:
        for threshold in LIBERTY_THRESHOLDS:
            found = [path for path in sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_{threshold}_SS_*")))
                     if re.search(r"_nldm_\d+\.lib(\.gz)?$", path)]
            if not found:
                raise LibertyError(f"no SS Liberty file of the {family} {threshold} cells in {directory}")
            paths += found
    return paths


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def unit_of(instance):
    # Top-level unit of a flattened name, or the top itself
    return instance.split(".")[0] if "." in instance else "(top)"


def by_unit(instances):
    counts = Counter(unit_of(name) for name in instances)
    return ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items(), key=lambda item: natural_key(item[0])))


class Design:
    def __init__(self, netlist, slice_lef, top, liberty_dir, slice_clock):
        self.macro, self.macro_outputs, lef_pins = read_lef_outputs(slice_lef)
        self.macro_inputs = {base_pin(pin) for pin in lef_pins} - {base_pin(pin) for pin in self.macro_outputs}
        self.macro_outputs = set(self.macro_outputs)
        if slice_clock not in self.macro_inputs:
            raise CheckError(f"{slice_lef}: {self.macro} has no input pin {slice_clock}")
        self.slice_clock = slice_clock
        with open(netlist) as handle:
            self.module = Module(tokenize(handle.read()), top)
        self.module.connect({(self.macro, bus): bits for bus, bits in bus_bits(lef_pins).items()})
        self.pin_nets = {}
        for net, loads in self.module.connections.items():
            for load in loads:
                self.pin_nets.setdefault(load, net)

        # Read the functions of every cell that the netlist places
        used = Counter(cell for cell, pins in self.module.instances.values())
        self.cells = {}
        self.liberty_paths = standard_libraries(liberty_dir)
        read_liberty(self.liberty_paths, self.cells)
        for cell in sorted(used):
            macro_path = os.path.join(liberty_dir, f"{cell}.lib")
            if cell not in self.cells and cell != self.macro and os.path.exists(macro_path):
                read_liberty([macro_path], self.cells)
                self.liberty_paths.append(macro_path)
        self.used = used
        self.unknown = {}
        self.unconnected = Counter()
        for cell, count in used.items():
            if cell == self.macro:
                continue
            if cell not in self.cells:
                connected = [name for name, (master, pins) in self.module.instances.items()
                             if master == cell and any(bits for bits in pins.values())]
                if connected:
                    self.unknown[cell] = connected
                else:
                    self.unconnected[cell] = count
                continue
            self.cells[cell].settle()

        # Drivers of every net, and the nets that assigns copy
        self.aliases = {}
        self.copies = defaultdict(list)
        for net, source in self.module.aliases.items():
            self.aliases[net] = source
            if source is not None:
                self.copies[source].append(net)
        self.drivers = defaultdict(list)
        for net, loads in self.module.connections.items():
            for instance, pin in loads:
                if instance == "port":
                    if self.module.directions.get(base_pin(pin)) == "input":
                        self.drivers[net].append((instance, pin))
                elif instance != "assign" and self.is_output(instance, pin):
                    self.drivers[net].append((instance, pin))
        for net in self.aliases:
            self.drivers[net].append(("assign", self.aliases[net]))
        self.values = {}
        self.origins = {}
        self.behaviours = {}
        self.roots = {}

    def cell_of(self, instance):
        return self.module.instances[instance][0]

    def view(self, instance):
        return self.cells.get(self.cell_of(instance))

    def is_output(self, instance, pin):
        cell = self.cell_of(instance)
        if cell == self.macro:
            return pin in self.macro_outputs
        view = self.cells.get(cell)
        return view is not None and view.directions.get(base_pin(pin)) in ("output", "inout")

    def loads(self, net):
        # Cell pins and output ports that a net drives
        found = []
        for instance, pin in self.module.connections.get(net, []):
            if instance == "assign":
                continue
            if instance == "port":
                if self.module.directions.get(base_pin(pin)) == "output":
                    found.append(("port", pin))
            elif not self.is_output(instance, pin):
                found.append((instance, pin))
        return found

    def output_nets(self, instance):
        view = self.view(instance)
        return [(pin, self.pin_nets[(instance, pin)]) for pin, direction in view.directions.items()
                if direction == "output" and (instance, pin) in self.pin_nets]

    def input_values(self, instance, function):
        values = {}
        for pin in function.inputs:
            net = self.pin_nets.get((instance, pin))
            if net is not None:
                values[pin] = self.values.get(net)
            elif (instance, pin) in self.module.constant_pins:
                values[pin] = constant_value(self.module.constant_pins[(instance, pin)])
            else:
                values[pin] = None
        return values

    def propagate(self):
        # Hold the functional pins at their values and carry the constants through the logic
        queue = deque()

        def settle(net, value, origin):
            if net in self.values:
                return
            self.values[net] = value
            self.origins[net] = origin
            queue.append(net)
            for copy in self.copies.get(net, []):
                settle(copy, value, origin)

        for port, value in FUNCTIONAL.items():
            if self.module.directions.get(port) != "input":
                raise CheckError(f"no input port {port} in {self.module.name}")
            settle(port, value, frozenset([port]))

        def evaluate(instance):
            view = self.view(instance)
            for pin, function in view.functions.items():
                net = self.pin_nets.get((instance, pin))
                if net is None or net in self.values:
                    continue
                values = self.input_values(instance, function)
                constant, senses = gate_behaviour(function, values)
                if constant is None:
                    continue
                origin = set()
                for name, value in values.items():
                    if value is None:
                        continue
                    source = self.pin_nets.get((instance, name))
                    origin |= self.origins.get(source, {"a tied pin"}) if source else {"a tied pin"}
                settle(net, constant, frozenset(origin or {"a tie cell"}))

        for instance, (cell, pins) in self.module.instances.items():
            view = self.cells.get(cell)
            if view is not None and view.kind == "logic":
                literal = any((instance, pin) in self.module.constant_pins for pin in pins)
                if literal or any(not function.inputs for function in view.functions.values()):
                    evaluate(instance)
        while queue:
            net = queue.popleft()
            for instance, pin in self.loads(net):
                if instance != "port" and self.view(instance) is not None and self.view(instance).kind == "logic":
                    evaluate(instance)

    def behaviour(self, instance, output):
        # Constant of a gate's output in functional mode, or the inputs that still reach it
        key = (instance, output)
        if key not in self.behaviours:
            function = self.view(instance).functions[output]
            values = self.input_values(instance, function)
            constant, senses = gate_behaviour(function, values)
            held = {pin: value for pin, value in values.items() if value is not None}
            self.behaviours[key] = (constant, senses, held)
        return self.behaviours[key]

    def held_text(self, instance, held):
        words = []
        for pin, value in sorted(held.items()):
            net = self.pin_nets.get((instance, pin))
            origin = ", ".join(sorted(self.origins.get(net, {"a tied pin"}))) if net else "a tied pin"
            words.append(f"{pin} at {value} from {origin}")
        return ", ".join(words)

    def clock_root(self, net):
        # Clock port behind a clock pin's net, through buffers, inverters, gates that a constant
        # makes into either, and clock gates
        start = net
        if start in self.roots:
            return self.roots[start]
        seen = set()
        through = []
        result = None
        while result is None:
            if net in self.roots:
                result = self.roots[net]
                break
            if net is None:
                result = (None, "an unconnected pin")
                break
            if net in seen:
                result = (None, f"a loop through net {display(net)}")
                break
            seen.add(net)
            through.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (None, f"net {display(net)} with {plural(len(drivers), 'driver')}")
                break
            instance, pin = drivers[0]
            if instance == "port":
                result = (pin, None)
                break
            if instance == "assign":
                net = pin
                if net is None:
                    result = (None, f"a constant assigned to {display(through[-1])}")
                continue
            view = self.view(instance)
            cell = self.cell_of(instance)
            if view is None:
                result = (None, f"{display(instance)} {pin} ({cell}), which has no function")
            elif view.kind == "gate" and pin == view.gate_roles["clock_gate_out_pin"]:
                net = self.pin_nets.get((instance, view.gate_roles["clock_gate_clock_pin"]))
            elif view.kind == "logic":
                constant, senses, held = self.behaviour(instance, pin)
                if constant is not None:
                    result = (None, f"{display(instance)} {pin} ({cell}), constant at {constant}")
                elif len(senses) != 1:
                    result = (None, f"{display(instance)} {pin} ({cell}), which {plural(len(senses), 'input')} reach")
                else:
                    net = self.pin_nets.get((instance, next(iter(senses))))
            else:
                result = (None, f"{display(instance)} {pin} ({cell}), a {view.kind} output")
        for name in through:
            self.roots[name] = result
        return result

    def pin_class(self, instance, pin):
        # How a walk meets a pin: a gate input, or an end of one kind or another
        if instance == "port":
            return "output port"
        cell = self.cell_of(instance)
        if cell == self.macro:
            return "slice input"
        view = self.cells.get(cell)
        if view is None:
            return "unknown"
        name = base_pin(pin)
        if view.kind == "logic":
            return "logic"
        kind = KIND_WORDS.get(view.kind, view.kind)
        if name in view.clocks:
            return f"{kind} clock"
        if name in view.asynchronous:
            return f"{kind} asynchronous"
        return f"{kind} data"

    def is_repeater(self, instance):
        # A buffer or an inverter: a logic cell with one output of one input
        view = self.view(instance)
        return view is not None and view.kind == "logic" and len(view.functions) == 1 \
            and len(next(iter(view.functions.values())).inputs) == 1

    def source(self, net):
        # Driver of a net behind buffers, inverters and assigns, with the repeaters passed
        through = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, through
            instance, pin = drivers[0]
            if instance == "assign":
                net = pin
            elif instance != "port" and self.is_repeater(instance):
                through.append(instance)
                net = self.pin_nets.get((instance, next(iter(self.view(instance).functions.values())).inputs[0]))
            else:
                return (instance, pin), through
        return None, through

    def end_clocks(self, instance):
        # Clock pins of an end's cell
        cell = self.cell_of(instance)
        if cell == self.macro:
            return [self.slice_clock]
        return sorted(self.view(instance).clocks)

    def step(self, instance, pin, output):
        cell = self.cell_of(instance)
        return f"{display(instance)} {pin}>{output} ({cell})"


def cells_named(module, name, leaf):
    # Cells of a synchronizer with the given leaf name, under whatever scope synthesis kept
    return sorted((instance for instance in module.instances
                   if instance.startswith(f"{name}.") and instance.split(".")[-1] == leaf), key=natural_key)


def edge_flops(design, stage):
    # Flops whose D pin a stage's output drives through buffers and inverters alone, each
    # with the repeaters on its way
    queue = deque((net, ()) for pin, net in design.output_nets(stage))
    seen = {net for net, through in queue}
    found = {}
    while queue:
        net, through = queue.popleft()
        following = [(copy, through) for copy in design.copies.get(net, [])]
        for instance, pin in design.loads(net):
            view = None if instance == "port" else design.view(instance)
            if view is None:
                continue
            if view.kind == "flop" and base_pin(pin) == DATA_PIN:
                found.setdefault(instance, through)
            elif design.is_repeater(instance):
                following += [(output_net, through + (instance,))
                              for output, output_net in design.output_nets(instance)]
        for output_net, steps in following:
            if output_net not in seen:
                seen.add(output_net)
                queue.append((output_net, steps))
    return sorted(found.items(), key=lambda item: natural_key(item[0]))


def hold_mark(holds, instance, via, mark):
    # Mark of a path after a gate: held past a synchronizer's hold select behind its own second
    # stage's arc, and kept through any other gate once held
    if instance in holds:
        name, second = holds[instance]
        return ("held", name) if via == second and mark is None else None
    return mark


def walk(design, starts, holds=None):
    # Breadth-first through the logic from the start nets. A state is a net, the last
    # asynchronous arc on its way and the mark of a synchronizer's hold cells passed since.
    # Returns each state's parent, the ends met and the pins blocked.
    holds = holds or {}
    parents = {}
    queue = deque()
    for net in starts:
        parents[(net, None, None)] = None
        queue.append((net, None, None))
    ends = []
    blocked = {}
    gates = set()
    while queue:
        state = queue.popleft()
        net, via, mark = state
        following = [(copy, "assign") for copy in design.copies.get(net, [])]
        for instance, pin in design.loads(net):
            kind = design.pin_class(instance, pin)
            if kind == "logic":
                passed = False
                for output, output_net in design.output_nets(instance):
                    constant, senses, held = design.behaviour(instance, output)
                    if pin in senses:
                        passed = True
                        following.append((output_net, (instance, pin, output)))
                if passed:
                    gates.add(instance)
                else:
                    blocked[(instance, pin)] = held
                continue
            ends.append((instance, pin, kind, state))
            if kind.endswith("asynchronous"):
                for output, output_net in design.output_nets(instance):
                    following.append((output_net, (instance, pin, output, "arc")))
        for output_net, step in following:
            arc = step != "assign" and len(step) == 4
            if step == "assign":
                target = (output_net, via, mark)
            elif arc:
                target = (output_net, step[0], None)
            else:
                target = (output_net, via, hold_mark(holds, step[0], via, mark))
            if target not in parents:
                parents[target] = (state, step)
                queue.append(target)
    return parents, ends, blocked, gates


def path_text(design, parents, state, start_names, end):
    steps = []
    while parents.get(state) is not None:
        state, step = parents[state]
        if step != "assign":
            steps.append(design.step(*step[:3]) + (" (asynchronous arc)" if len(step) == 4 else ""))
    instance, pin = end
    last = f"the output port {pin}" if instance == "port" else f"{display(instance)} {pin} ({design.cell_of(instance)})"
    return " -> ".join([start_names[state[0]]] + list(reversed(steps)) + [last])


def main():
    parser = argparse.ArgumentParser(description="Check that the reset pins of a top netlist reach state only at "
                                                 "clock edges, through their synchronizers")
    parser.add_argument("netlist")
    parser.add_argument("slice_lef")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR, help="folder of the ASAP7 NLDM Liberty files")
    parser.add_argument("--slice-clock", default=SLICE_CLOCK, help="clock pin of the slice macro")
    arguments = parser.parse_args()
    started = time.time()
    counts = {"passed": 0, "failed": 0}

    def fail(message):
        counts["failed"] += 1
        print(f"FAIL {message}")

    def passed(message):
        counts["passed"] += 1
        print(f"PASS {message}")

    # Read the netlist, the slice's pins and the cells' functions
    design = Design(arguments.netlist, arguments.slice_lef, arguments.top, arguments.liberty_dir,
                    arguments.slice_clock)
    module = design.module
    print(f"{design.macro}: {len(design.macro_inputs)} inputs, {len(design.macro_outputs)} outputs in "
          f"{arguments.slice_lef}, clocked by {design.slice_clock}")
    print(f"{module.name}: {len(module.instances)} instances, {len(module.connections)} nets, "
          f"{module.assigns} assigns in {arguments.netlist}")
    print(f"cell functions: {len(design.cells)} cells from {len(design.liberty_paths)} Liberty files in "
          f"{arguments.liberty_dir}")
    kinds = Counter()
    for cell, count in design.used.items():
        if cell == design.macro:
            kinds["slice"] += count
        elif cell in design.cells:
            kinds[design.cells[cell].kind] += count
    names = {"logic": "logic gates", "flop": "flops", "latch": "latches", "gate": "clock gates",
             "macro": "RAM macros", "slice": "slices"}
    print("instances: " + ", ".join(f"{kinds[kind]} {word}" for kind, word in names.items())
          + f", {sum(len(found) for found in design.unknown.values())} of unknown cells"
          + (f", {sum(design.unconnected.values())} with no connections ("
             + ", ".join(f"{count} {cell}" for cell, count in sorted(design.unconnected.items())) + ")"
             if design.unconnected else ""))
    for cell, found in sorted(design.unknown.items()):
        fail(f"{cell}: no function in the Liberty files, for {plural(len(found), 'instance')} such as "
             f"{display(found[0])}")
    several = [net for net, drivers in design.drivers.items() if len(drivers) > 1]
    for net in sorted(several, key=natural_key)[:SHOWN_PER_ARC]:
        fail(f"net {display(net)} has {len(design.drivers[net])} drivers: "
             + ", ".join(f"{display(instance)} {pin}" for instance, pin in design.drivers[net]))
    if len(several) > SHOWN_PER_ARC:
        fail(f"and {len(several) - SHOWN_PER_ARC} more nets with several drivers")

    # Carry the functional mode's constants through the logic
    design.propagate()
    constant_origins = Counter(origin for net, origins in design.origins.items() for origin in origins)
    print(f"functional mode: {', '.join(f'{port} at {value}' for port, value in FUNCTIONAL.items())}, "
          f"{len(design.values)} nets constant, from "
          + ", ".join(f"{origin} {count}" for origin, count in sorted(constant_origins.items())))

    # Find the synchronizers, their three flops, their output and the clocks of the flops
    found = []
    for name, reset, clock in SYNCHRONIZERS:
        stages = [f"{name}.{FIRST_STAGE}", f"{name}.{SECOND_STAGE}"]
        missing = [stage for stage in stages if stage not in module.instances]
        if missing:
            fail(f"{name}: no {' or '.join(display(stage) for stage in missing)} in {module.name}")
            continue
        views = [design.view(stage) for stage in stages]
        if any(view is None or view.kind != "flop" for view in views):
            fail(f"{name}: its stages are {' and '.join(design.cell_of(stage) for stage in stages)}, not flops")
            continue
        lacking = [stage for stage, view in zip(stages, views) if RESET_PIN not in view.asynchronous]
        if lacking:
            fail(f"{name}: " + " and ".join(f"{display(stage)} ({design.cell_of(stage)})" for stage in lacking)
                 + f" without an asynchronous pin {RESET_PIN}")
            continue
        if reset not in module.directions or module.directions[reset] != "input":
            fail(f"{name}: no input port {reset} in {module.name}")
            continue

        # Find the edge flop, the one flop that takes the second stage through buffers and inverters
        edges = edge_flops(design, stages[1])
        if len(edges) != 1:
            fail(f"{name}: {plural(len(edges), 'flop')} on the output of {display(stages[1])} through buffers and "
                 f"inverters, where one edge flop must take it on {DATA_PIN}"
                 + "".join(f", {display(instance)} ({design.cell_of(instance)})" for instance, through in edges))
            continue
        edge, repeaters = edges[0]
        if not edge.startswith(f"{name}."):
            fail(f"{name}: the flop behind {display(stages[1])} is {display(edge)} ({design.cell_of(edge)}), "
                 f"which lies outside {name}")
            continue

        # Find the output select
        selects = cells_named(module, name, OUTPUT_SELECT)
        if len(selects) != 1 or design.view(selects[0]) is None or design.view(selects[0]).kind != "logic" \
                or len(design.output_nets(selects[0])) != 1:
            fail(f"{name}: {plural(len(selects), OUTPUT_SELECT)} "
                 + "".join(f"{display(instance)} ({design.cell_of(instance)}) " for instance in selects)
                 + "where one logic gate with one output must be")
            continue
        select = selects[0]
        output_pin, output_net = design.output_nets(select)[0]

        # Hold the clocks of all three flops against the synchronizer's own
        roots = []
        for flop in stages + [edge]:
            for pin in sorted(design.view(flop).clocks):
                root, problem = design.clock_root(design.pin_nets.get((flop, pin)))
                roots.append((flop, root))
                if root is None:
                    fail(f"{name}: the clock of {display(flop)} {pin} comes from {problem}, not a port")
        if any(root is None for flop, root in roots):
            continue
        wrong = [(flop, root) for flop, root in roots if root != clock]
        if wrong:
            fail(f"{name}: " + ", ".join(f"{display(flop)} on {root}" for flop, root in wrong) + f", not on {clock}")
            continue

        # Require the output to follow the edge flop alone in functional mode
        constant, senses, held = design.behaviour(select, output_pin)
        sources = [(pin, design.source(design.pin_nets.get((select, pin)))[0]) for pin in sorted(senses)]
        if [driver[0] if driver else None for pin, driver in sources] != [edge]:
            followed = ", ".join(f"{pin} from {display(driver[0])} {driver[1]}" if driver else
                                 f"{pin} from no single driver" for pin, driver in sources)
            fail(f"{name}: its output {display(select)} {output_pin} follows {followed or 'no input'} in functional "
                 f"mode, not the edge flop {display(edge)} alone")

        reset_nets = sorted({display(design.pin_nets.get((stage, RESET_PIN), "none")) for stage in stages})
        print(f"{name}: {display(stages[0])} and {display(stages[1])} ({design.cell_of(stages[0])}, "
              f"{design.cell_of(stages[1])}) with {RESET_PIN} on net {' and '.join(reset_nets)}, edge flop "
              f"{display(edge)} ({design.cell_of(edge)}"
              + "".join(f", through {display(instance)} ({design.cell_of(instance)})" for instance in repeaters)
              + f"), all on {clock}, output {display(select)} {output_pin} on net {display(output_net)}")
        found.append(Synchronizer(name, reset, clock, stages[0], stages[1], edge, select, output_pin, output_net))
    print(f"synchronizers: {len(found)} of {len(SYNCHRONIZERS)} found")

    # Find the hold select of each synchronizer built with a hold output
    holds = {}
    for sync in found:
        selects = cells_named(module, sync.name, HOLD_SELECT)
        if not selects:
            print(f"{sync.name}: no hold output")
            continue
        listed = ", ".join(f"{display(instance)} ({design.cell_of(instance)})" for instance in selects)
        if len(selects) != 1:
            fail(f"{sync.name}: {plural(len(selects), HOLD_SELECT)}, not one: {listed}")
            continue
        if design.view(selects[0]) is None or design.view(selects[0]).kind != "logic":
            fail(f"{sync.name}: its hold select is not a logic gate: {listed}")
            continue
        holds[selects[0]] = (sync.name, sync.second)
        print(f"{sync.name}: hold select {listed}")

    # Walk forward from each reset pin. It may reach the reset pins of both stages of its own
    # synchronizers, through the first stage's asynchronous arc only the second stage's D pin, and
    # through the second stage's arc only the edge flop's D pin and, past the hold select, the D
    # pin of one flop on the synchronizer's clock.
    for reset in sorted({sync.reset for sync in found}):
        own = [sync for sync in found if sync.reset == reset]
        allowed = {}
        for sync in own:
            allowed[(sync.first, RESET_PIN, None)] = sync.name
            allowed[(sync.second, RESET_PIN, None)] = sync.name
            allowed[(sync.second, DATA_PIN, sync.first)] = sync.name
            allowed[(sync.edge, DATA_PIN, sync.second)] = sync.name
        parents, ends, blocked, gates = walk(design, [reset], holds)
        failed_before = counts["failed"]
        met = set()
        stray = defaultdict(list)
        held_ends = defaultdict(list)
        own_names = {sync.name for sync in own}
        own_stages = {stage for sync in own for stage in (sync.first, sync.second)}
        for instance, pin, kind, state in ends:
            via, mark = state[1], state[2]
            if mark is not None and mark[0] == "held" and mark[1] in own_names:
                held_ends[mark[1]].append((instance, pin, kind, state))
                continue
            key = (instance, base_pin(pin), via)
            if key in allowed:
                met.add(key)
                continue
            stray[via].append((instance, pin, kind, state))

        # Name the first pins met on each arc with their paths, and count the rest by unit
        for via, pins in sorted(stray.items(), key=lambda item: natural_key(item[0] or "")):
            if via is None:
                where = ""
            elif via in own_stages:
                where = f" after the asynchronous arc of {display(via)}"
            else:
                where = f" through the asynchronous arc of {display(via)}"
            for instance, pin, kind, state in pins[:SHOWN_PER_ARC]:
                target = f"the output port {pin}" if instance == "port" else f"{kind} pin {display(instance)} {pin}"
                fail(f"{reset}: reaches {target}{where}, path "
                     + path_text(design, parents, state, {reset: reset}, (instance, pin)))
            if len(pins) > SHOWN_PER_ARC:
                rest = pins[SHOWN_PER_ARC:]
                fail(f"{reset}: reaches {len(rest)} more pins{where or ' directly'}, "
                     f"by unit: {by_unit(instance for instance, pin, kind, state in rest)}")

        # A hold output may reach the D pin of one flop on its synchronizer's clock, and nothing else
        clocks = {sync.name: sync.clock for sync in found}
        hold_names = sorted({name for name, second in holds.values() if name in own_names})
        for name in hold_names:
            pins = held_ends.get(name, [])
            flops = {}
            others = []
            for instance, pin, kind, state in pins:
                if kind == "flop data" and base_pin(pin) == DATA_PIN:
                    flops.setdefault(instance, (pin, state))
                else:
                    others.append((instance, pin, kind, state))
            for instance, pin, kind, state in others[:SHOWN_PER_ARC]:
                where = f"the output port {pin}" if instance == "port" else f"{kind} pin {display(instance)} {pin}"
                fail(f"{reset}: hold output of {name} reaches {where}, where only a flop's {DATA_PIN} may take it, "
                     "path " + path_text(design, parents, state, {reset: reset}, (instance, pin)))
            if len(others) > SHOWN_PER_ARC:
                rest = others[SHOWN_PER_ARC:]
                fail(f"{reset}: hold output of {name} reaches {len(rest)} more pins, by unit: "
                     f"{by_unit(instance for instance, pin, kind, state in rest)}")
            roots = {}
            elsewhere = set()
            for instance in flops:
                found_roots = [design.clock_root(design.pin_nets.get((instance, clock_pin)))
                               for clock_pin in design.end_clocks(instance)]
                roots[instance] = ", ".join(f"on {root}" if root else f"on a clock from {problem}"
                                            for root, problem in found_roots)
                if any(root != clocks[name] for root, problem in found_roots):
                    elsewhere.add(instance)
                    roots[instance] += f", not {clocks[name]}"
            ordered = sorted(flops, key=natural_key)
            listed = ", ".join(f"{display(instance)} {flops[instance][0]} ({design.cell_of(instance)}) "
                               f"{roots[instance]}" for instance in ordered[:SHOWN_PER_ARC])
            if len(ordered) > SHOWN_PER_ARC:
                listed += (f", and {len(ordered) - SHOWN_PER_ARC} more by unit: "
                           f"{by_unit(ordered[SHOWN_PER_ARC:])}")
            if not flops:
                print(f"{reset}: hold output of {name} reaches no flop")
            elif len(flops) > 1:
                fail(f"{reset}: hold output of {name} reaches {len(flops)} flops, where only one may take it: {listed}")
            elif elsewhere:
                instance = ordered[0]
                pin, state = flops[instance]
                fail(f"{reset}: hold output of {name} reaches one flop: {listed}, path "
                     + path_text(design, parents, state, {reset: reset}, (instance, pin)))
            elif not others:
                passed(f"{reset}: hold output of {name} reaches one flop: {listed}")

        ordered = sorted(allowed, key=lambda key: (natural_key(key[0]), key[1], natural_key(key[2] or "")))
        for key in ordered:
            if key not in met:
                instance, pin, via = key
                how = f"through the asynchronous arc of {display(via)}" if via else "directly"
                fail(f"{reset}: does not reach {display(instance)} {pin} {how}")
        held = "; ".join(f"{display(instance)} {pin} ({design.cell_of(instance)}) held by "
                         f"{design.held_text(instance, values) or 'no constant'}"
                         for (instance, pin), values in sorted(blocked.items()))
        print(f"{reset}: through {plural(len(gates), 'gate')} to {plural(len(ends), 'pin')} of state; "
              f"blocked at {held or 'no gate'}")
        if counts["failed"] == failed_before:
            passed(f"{reset}: reaches only " + ", ".join(
                f"{display(instance)} {pin}" for instance, pin, via in ordered if via is None)
                + " directly, and " + ", ".join(
                f"{display(instance)} {pin}" for instance, pin, via in ordered if via is not None)
                + " through their asynchronous arcs"
                + "".join(f", besides the hold output of {name}" for name in hold_names))

    # Walk forward from each synchronizer's output to the ends of the logic behind it, and hold
    # each end's clock against the synchronizer's own
    for sync in found:
        name, clock = sync.name, sync.clock
        start_names = {sync.output_net: f"{display(sync.select)} {sync.output_pin}"}
        parents, ends, blocked, gates = walk(design, list(start_names))
        cells = set()
        wrong = 0
        for instance, pin, kind, state in ends:
            if instance == "port":
                wrong += 1
                fail(f"{name}: reaches the output port {pin}, which has no clock here, path "
                     + path_text(design, parents, state, start_names, (instance, pin)))
                continue
            if kind in ("unknown",) or kind.endswith("clock"):
                wrong += 1
                fail(f"{name}: reaches {kind} pin {display(instance)} {pin}, path "
                     + path_text(design, parents, state, start_names, (instance, pin)))
                continue
            cells.add(instance)
            for clock_pin in design.end_clocks(instance):
                root, problem = design.clock_root(design.pin_nets.get((instance, clock_pin)))
                if root == clock:
                    continue
                wrong += 1
                on = f"on {root}" if root else f"on a clock from {problem}"
                fail(f"{name}: end {display(instance)} {pin} ({design.cell_of(instance)}) is {on}, not {clock}, "
                     f"path " + path_text(design, parents, state, start_names, (instance, pin)))
        kinds = Counter(kind for instance, pin, kind, state in ends)
        print(f"{name}: through {plural(len(gates), 'gate')} to {plural(len(ends), 'pin')} of "
              f"{plural(len(cells), 'cell')} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}); "
              f"cells by unit: {by_unit(cells) or 'none'}")
        if not ends:
            fail(f"{name}: its output reaches no state")
        elif not wrong:
            passed(f"{name}: all {plural(len(cells), 'cell')} behind its output on {clock}, the clock of its own flops")

    if len(found) != len(SYNCHRONIZERS):
        fail(f"{len(SYNCHRONIZERS) - len(found)} of the {len(SYNCHRONIZERS)} synchronizers not found or not judged")
    print(f"time: {time.time() - started:.1f} s")
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, NetlistError, LibertyError, OSError, EOFError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
