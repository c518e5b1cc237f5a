#!/usr/bin/env python3
# Slice output clamps in the routed top netlist

import argparse
import glob
import gzip
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

CLAMP_NAME = re.compile(r"u_clamp(\d+)\.u_and_(\d+)$")
AND2_CELL = re.compile(r"AND2x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER_CELL = re.compile(r"(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"INVx\w+_ASAP7_75t_(R|L|SL)$")

# Cell functions for the enable rule, from the kit's slow corner
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_THRESHOLDS = ["RVT", "LVT", "SLVT"]
LIBERTY_GROUP = re.compile(r'\s*(cell|pin|ff|ff_bank|latch|latch_bank|statetable)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(function|direction)\s*:\s*"?([^";]*?)"?\s*;')
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'*&+|^()]))")
TEST_MODE = "test_mode"
POWER_ACK = "pwr_ack"

# Flattening keeps one name of each slice's enable net: the top's wire, the
# isolation copy's output or the clamp wrapper's port. Release 1.1 has one
# enable for all four slices.
SHARED_ENABLE = "clamp_enable"


def enable_names(index):
    return [f"clamp_enable[{index}]", f"u_iso{index}.enable", f"u_clamp{index}.enable"]


# Bit of xsp_clamp that each slice output enters, as u_and_<bit>
def clamp_bit(output):
    match = re.match(r"(rb_data|scan_out)\[(\d+)\]$", output)
    if match:
        return int(match.group(2)) + (1 if match.group(1) == "rb_data" else 68)
    return {"rb_valid": 0, "sts_busy": 65, "sts_overrun": 66, "sts_overflow": 67}.get(output)

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class LibertyError(Exception):
    pass


class ConeError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


def constant_width(text):
    if "'" not in text:
        return 32
    size = text.split("'")[0]
    return int(size) if size else 32


class Module:
    def __init__(self, tokens, top):
        self.tokens = tokens
        self.position = 0
        self.ranges = {}
        self.ports = set()
        self.directions = {}
        self.instances = {}
        self.constant_pins = {}
        self.aliases = {}
        self.connections = defaultdict(list)
        self.assigns = 0
        self.name = top if top is not None else self.find_top()
        self.seek_module(self.name)
        self.parse_body()

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("the netlist ends inside a module")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return kind, value

    def find_top(self):
        # The module that no other module of the netlist instantiates
        names = [self.tokens[index + 1][1] for index in range(len(self.tokens) - 1)
                 if self.tokens[index] == ("name", "module")]
        uses = Counter(value for kind, value in self.tokens if kind == "name")
        tops = [name for name in names if uses[name] == 1]
        if len(tops) != 1:
            raise NetlistError(f"{len(names)} modules in the netlist and no single top among them, give --top")
        return tops[0]

    def seek_module(self, top):
        for index in range(len(self.tokens) - 1):
            if self.tokens[index] == ("name", "module") and self.tokens[index + 1] == ("name", top):
                self.position = index + 2
                while self.take()[1] != ";":
                    pass
                return
        raise NetlistError(f"no module {top} in the netlist")

    def parse_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def parse_body(self):
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return
            if word in DECLARATIONS:
                self.parse_declaration(word)
            elif word == "assign":
                self.parse_assign()
            elif kind == "name":
                self.parse_instance(word)
            else:
                raise NetlistError(f"unexpected '{word}' at token {self.position}")

    def parse_declaration(self, keyword):
        bus = None
        if self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "[":
            bus = self.parse_range()
        while True:
            name = self.take()[1]
            if bus is not None:
                self.ranges[name] = bus
            if keyword in ("input", "output", "inout"):
                self.ports.add(name)
                self.directions[name] = keyword
            if self.take()[1] == ";":
                return

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.parse_expression()
                self.take("}")
                return inner * count
            bits = self.parse_expression()
            while self.take()[1] == ",":
                bits += self.parse_expression()
            return bits
        if kind == "number":
            self.take()
            return [None] * constant_width(value)
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection at token {self.position}")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
        elif value in self.ranges:
            high, low = self.ranges[value]
        else:
            return [value]
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]

    def parse_assign(self):
        left = self.parse_expression()
        self.take("=")
        right = self.parse_expression()
        self.take(";")
        self.assigns += 1
        for net, source in zip(reversed(left), reversed(right)):
            if net is not None:
                self.aliases[net] = source
        for net in left + right:
            if net is not None:
                self.connections[net].append(("assign", f"#{self.assigns}"))

    def parse_instance(self, cell):
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take()[1] != ".":
                raise NetlistError(f"instance {name}: only named connections are read")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[0] == "number":
                self.constant_pins[(name, pin)] = self.peek()[1]
            bits = [] if self.peek()[1] == ")" else self.parse_expression()
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            word = self.take()[1]
            depth += {"(": 1, ")": -1}.get(word, 0)

    def connect(self, pin_widths):
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                width = pin_widths.get((cell, pin))
                if width is not None and len(bits) != len(width):
                    raise NetlistError(f"{name} pin {pin}: {len(bits)} bits for a port of {len(width)}")
                for position, net in enumerate(bits):
                    if net is None:
                        continue
                    pin_name = pin
                    if width is not None:
                        pin_name = width[position]
                    elif len(bits) > 1:
                        pin_name = f"{pin}[{len(bits) - 1 - position}]"
                    self.connections[net].append((name, pin_name))
        for port in self.ports:
            high_low = self.ranges.get(port)
            if high_low is None:
                self.connections[port].append(("port", port))
            else:
                high, low = high_low
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    self.connections[f"{port}[{bit}]"].append(("port", f"{port}[{bit}]"))


def read_lef_outputs(path):
    macro = None
    outputs = []
    pins = []
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins.append(pin)
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                outputs.append(pin)
    if macro is None or not outputs:
        raise NetlistError(f"{path}: no macro with output pins")
    return macro, outputs, pins


def bus_bits(pins):
    # Order each bus of the LEF from its highest bit, as a concatenation lists it
    buses = defaultdict(list)
    for pin in pins:
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
    return {bus: [f"{bus}[{bit}]" for bit in sorted(bits, reverse=True)] for bus, bits in buses.items()}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def display(name):
    return name if PLAIN_NAME.match(name) or re.match(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]$", name) else "\\" + name


def read_top(netlist, slice_lef, top):
    macro, outputs, lef_pins = read_lef_outputs(slice_lef)
    with open(netlist) as handle:
        module = Module(tokenize(handle.read()), top)
    module.connect({(macro, bus): bits for bus, bits in bus_bits(lef_pins).items()})
    return module, macro, outputs


def driven_pins(module):
    pin_nets = {}
    for net, loads in module.connections.items():
        for load in loads:
            pin_nets.setdefault(load, net)
    return pin_nets


def is_repeater(cell):
    return bool(BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell))


def slice_names(module, macro):
    # Names that the slices must have, u_slice0 upwards, one for each instance of the macro
    count = sum(1 for cell, pins in module.instances.values() if cell == macro)
    return [f"u_slice{index}" for index in range(count)]


def find_enables(module, count):
    # Root net of each slice's enable, or the shared one for every slice
    roots = {}
    for index in range(count):
        present = [name for name in enable_names(index) if name in module.connections]
        if present:
            roots[index] = present[0]
    if not roots and SHARED_ENABLE in module.connections:
        roots = {index: SHARED_ENABLE for index in range(count)}
    return roots


def enable_tree(module, pin_nets, root):
    # Nets that buffers and inverters drive from the root, with their depth and inversions
    reached = {root: (0, 0)}
    queue = [root]
    while queue:
        net = queue.pop(0)
        depth, inversions = reached[net]
        for instance, pin in module.connections[net]:
            if instance in ("port", "assign") or pin != "A":
                continue
            cell = module.instances[instance][0]
            output = pin_nets.get((instance, "Y"))
            if output is None or output in reached or not is_repeater(cell):
                continue
            reached[output] = (depth + 1, inversions + (1 if INVERTER_CELL.match(cell) else 0))
            queue.append(output)
    return reached


def trace_output(module, pin_nets, net, source):
    # Follow a slice output through buffers and inverters to the pins that it reaches, each with
    # the repeaters on its way. A repeater whose output goes nowhere is an end of its own.
    ends = []
    queue = [(net, [])]
    seen = {net}
    while queue:
        current, path = queue.pop(0)
        for instance, pin in module.connections[current]:
            if (instance, pin) == source or pin == "Y":
                continue
            if instance in ("port", "assign"):
                ends.append((instance, pin, path))
                continue
            cell = module.instances[instance][0]
            output = pin_nets.get((instance, "Y"))
            if pin == "A" and is_repeater(cell) and output is not None and len(module.connections[output]) > 1:
                if output not in seen:
                    seen.add(output)
                    queue.append((output, path + [instance]))
            else:
                ends.append((instance, pin, path))
    return ends


def describe(module, pins):
    words = []
    for instance, pin in pins:
        if instance in ("port", "assign"):
            words.append(f"the {instance} {display(pin)}")
        else:
            words.append(f"{display(instance)} {pin} ({module.instances[instance][0]})")
    return ", ".join(words)


def reached(module, ends):
    # Pins that a slice output reaches, each with the buffers and inverters on its way
    words = []
    for instance, pin, path in ends:
        words.append(describe(module, [(instance, pin)]))
        if path:
            kinds = "buffers" if all(BUFFER_CELL.match(module.instances[name][0]) for name in path) \
                else "buffers and inverters"
            words[-1] += f" through the {kinds} " + ", ".join(f"{display(name)} ({module.instances[name][0]})"
                                                              for name in path)
    return ", ".join(words)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False


class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while text[position:].strip():
            match = FUNCTION_TOKEN.match(text, position)
            if match is None:
                raise LibertyError(f"unreadable function \"{text}\"")
            self.tokens.append(match.group(0).strip())
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"unreadable function \"{text}\"")
        self.inputs = sorted(self.names(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.position += 1
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            word = self.peek()
            if word in ("*", "&"):
                self.position += 1
            elif word is None or word in ("+", "|", ")", "^", "'"):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.position += 1
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        word = self.peek()
        if word is None:
            raise LibertyError(f"function \"{self.text}\" ends early")
        self.position += 1
        if word == "!":
            tree = ("not", self.parse_unary())
        elif word == "(":
            tree = self.parse_or()
            if self.peek() != ")":
                raise LibertyError(f"unbalanced function \"{self.text}\"")
            self.position += 1
        elif word in ("0", "1"):
            tree = ("constant", int(word))
        elif re.match(r"[A-Za-z_]", word):
            tree = ("input", word)
        else:
            raise LibertyError(f"unexpected '{word}' in function \"{self.text}\"")
        while self.peek() == "'":
            self.position += 1
            tree = ("not", tree)
        return tree

    def names(self, tree):
        if tree[0] == "input":
            return {tree[1]}
        if tree[0] == "constant":
            return set()
        return set().union(*(self.names(branch) for branch in tree[1:]))

    def value(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "input":
            return values[tree[1]]
        if kind == "constant":
            return tree[1]
        if kind == "not":
            return 1 - self.value(values, tree[1])
        left = self.value(values, tree[1])
        right = self.value(values, tree[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def liberty_files(directory):
    paths = []
    for family in LIBERTY_FAMILIES:
        for threshold in LIBERTY_THRESHOLDS:
            found = [path for path in sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_{threshold}_SS_*")))
                     if re.search(r"_nldm_\d+\.lib(\.gz)?$", path)]
            if not found:
                raise LibertyError(f"no SS Liberty file of the {family} {threshold} cells in {directory}")
            paths += found
    return paths


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" in line:
                    match = LIBERTY_GROUP.match(line)
                    if match is None:
                        continue
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        pin = None
                    elif cell is not None and kind == "pin":
                        pin = name
                    elif cell is not None:
                        cell.sequential = True
                        pin = None
                elif pin is not None and ("function" in line or "direction" in line):
                    match = LIBERTY_ATTRIBUTE.match(line)
                    if match is None:
                        continue
                    attribute, value = match.groups()
                    if attribute == "direction":
                        cell.directions[pin] = value
                    else:
                        try:
                            cell.functions[pin] = Function(value)
                        except LibertyError as error:
                            raise LibertyError(f"{path}: cell {cell.name} pin {pin}: {error}")
    if not cells:
        raise LibertyError("no cells in the Liberty files")
    return cells


def constant_value(text):
    # Value of a one-bit constant on a pin, or None for x and z
    if "'" not in text:
        return int(text) & 1
    base, digits = re.match(r"\d*'[sS]?([bBoOdDhH])(\S+)", text).groups()
    digits = digits.replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        return None
    return int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]) & 1


def gate_behaviour(function, values):
    # Constant output of a gate, or for each free input whether it passes a change in phase (0),
    # inverted (1) or both, with the other free inputs taking every value
    free = [name for name in function.inputs if values[name] is None]
    outputs = set()
    rises = defaultdict(bool)
    falls = defaultdict(bool)
    for assignment in itertools.product((0, 1), repeat=len(free)):
        trial = dict(values)
        trial.update(zip(free, assignment))
        output = function.value(trial)
        outputs.add(output)
        for name, bit in zip(free, assignment):
            if bit == 0:
                trial[name] = 1
                flipped = function.value(trial)
                trial[name] = 0
                rises[name] |= flipped > output
                falls[name] |= flipped < output
    if len(outputs) == 1:
        return outputs.pop(), {}
    senses = {}
    for name in free:
        sense = {parity for parity, seen in ((0, rises[name]), (1, falls[name])) if seen}
        if sense:
            senses[name] = sense
    return None, senses


class EnableCone:
    def __init__(self, module, pin_nets, cells, macro, macro_outputs):
        self.module = module
        self.pin_nets = pin_nets
        self.cells = cells
        self.macro = macro
        self.macro_outputs = set(macro_outputs)
        self.values = {}
        self.reach = {}
        self.gates = set()
        self.constant_gates = set()
        self.flops = set()
        self.ports = set()

    def driver(self, net):
        # Input port, cell output or assign that drives a net
        found = []
        unknown = []
        for instance, pin in self.module.connections.get(net, []):
            if instance == "port":
                if self.module.directions.get(pin.split("[")[0]) == "input":
                    found.append(("port", pin))
            elif instance != "assign":
                cell = self.module.instances[instance][0]
                if cell in self.cells:
                    if self.cells[cell].directions.get(pin) == "output":
                        found.append((instance, pin))
                elif cell == self.macro and pin in self.macro_outputs:
                    found.append((instance, pin))
                elif cell != self.macro:
                    unknown.append(f"{display(instance)} ({cell})")
        if net in self.module.aliases:
            found.append(("assign", self.module.aliases[net]))
        if len(found) > 1:
            raise ConeError(f"net {display(net)} has {len(found)} drivers: "
                            + ", ".join(display(instance) for instance, pin in found))
        if not found:
            cells = ""
            if unknown:
                cells = (f", and the cell of {', '.join(unknown)} on it is not in the Liberty files, "
                         f"so it has no function")
            raise ConeError(f"net {display(net)} has no driver{cells}")
        return found[0]

    def inputs(self, instance, function):
        # Net or constant on each input of a gate
        connected = {}
        for pin in function.inputs:
            net = self.pin_nets.get((instance, pin))
            if net is not None:
                connected[pin] = ("net", net)
            elif (instance, pin) in self.module.constant_pins:
                value = constant_value(self.module.constant_pins[(instance, pin)])
                if value is None:
                    raise ConeError(f"{display(instance)} pin {pin} is tied to "
                                    f"{self.module.constant_pins[(instance, pin)]}")
                connected[pin] = ("constant", value)
            else:
                raise ConeError(f"{display(instance)} pin {pin} is not connected")
        return connected

    def walk(self, root):
        # Order the cone's nets from its sources to the root, and stop at a combinational loop
        order = []
        state = {}
        stack = [(root, False)]
        while stack:
            net, finished = stack.pop()
            if finished:
                state[net] = "done"
                order.append(net)
                continue
            if state.get(net) == "done":
                continue
            if state.get(net) == "open":
                raise ConeError(f"combinational loop through net {display(net)}")
            state[net] = "open"
            stack.append((net, True))
            for source in self.sources(net):
                if state.get(source) != "done":
                    if state.get(source) == "open":
                        raise ConeError(f"combinational loop through net {display(source)}")
                    stack.append((source, False))
        return order

    def sources(self, net):
        instance, pin = self.driver(net)
        if instance == "port":
            return []
        if instance == "assign":
            if pin is None:
                raise ConeError(f"net {display(net)} is set to a constant by an assign")
            return [pin]
        cell = self.module.instances[instance][0]
        if cell == self.macro:
            raise ConeError(f"net {display(net)} comes from {display(instance)} {pin}, "
                            f"and {cell} has no function in the Liberty files")
        if self.cells[cell].sequential:
            return []
        function = self.cells[cell].functions.get(pin)
        if function is None:
            raise ConeError(f"{display(instance)} ({cell}) has no function for its output {pin} in the Liberty files")
        return [value for kind, value in self.inputs(instance, function).values() if kind == "net"]

    def analyse(self, root):
        # Propagate pwr_ack at 0 from the sources, then the parities on which test_mode reaches each net
        for net in self.walk(root):
            if net in self.values:
                continue
            instance, pin = self.driver(net)
            if instance == "port":
                self.ports.add(pin)
                self.values[net] = 0 if pin == POWER_ACK else None
                self.reach[net] = {0: (1, ())} if pin == TEST_MODE else {}
                continue
            if instance == "assign":
                self.values[net] = self.values[pin]
                self.reach[net] = self.reach[pin]
                continue
            cell = self.module.instances[instance][0]
            if self.cells[cell].sequential:
                self.flops.add(instance)
                self.values[net] = None
                self.reach[net] = {}
                continue
            self.gates.add(instance)
            function = self.cells[cell].functions[pin]
            connected = self.inputs(instance, function)
            values = {name: (value if kind == "constant" else self.values[value])
                      for name, (kind, value) in connected.items()}
            constant, senses = gate_behaviour(function, values)
            self.values[net] = constant
            self.reach[net] = {}
            if constant is not None:
                self.constant_gates.add(instance)
                continue
            for name, sense in senses.items():
                source = connected[name][1]
                label = {(0,): "", (1,): "inverting", (0, 1): "both"}[tuple(sorted(sense))]
                step = (instance, name, cell, label)
                for parity, (count, path) in self.reach[source].items():
                    for flip in sense:
                        target = parity ^ flip
                        before = self.reach[net].get(target)
                        if before is None:
                            self.reach[net][target] = (count, path + (step,))
                        else:
                            shortest = before[1] if len(before[1]) <= len(path) + 1 else path + (step,)
                            self.reach[net][target] = (before[0] + count, shortest)
        return self.reach[root]


def tree_route(module, pin_nets, root, target):
    # Buffers and inverters from the enable's root to one of its nets
    parents = {root: None}
    queue = [root]
    while queue:
        net = queue.pop(0)
        if net == target:
            break
        for instance, pin in module.connections[net]:
            if instance in ("port", "assign") or pin != "A" or not is_repeater(module.instances[instance][0]):
                continue
            output = pin_nets.get((instance, "Y"))
            if output is not None and output not in parents:
                parents[output] = (net, instance)
                queue.append(output)
    route = []
    net = target
    while parents.get(net):
        net, instance = parents[net]
        route.append(instance)
    return list(reversed(route))


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def show_path(module, path, root, route, clamp):
    words = [TEST_MODE]
    for instance, pin, cell, label in path:
        words.append(f"{display(instance)} {pin} ({cell}{', ' + label if label else ''})")
    words.append(display(root))
    for instance in route:
        cell = module.instances[instance][0]
        words.append(f"{display(instance)} A ({cell}{', inverting' if INVERTER_CELL.match(cell) else ''})")
    if clamp:
        words.append(f"{display(clamp)} B")
    return " -> ".join(words)


def main():
    parser = argparse.ArgumentParser(description="Check the slice output clamps of a routed top netlist")
    parser.add_argument("netlist")
    parser.add_argument("slice_lef")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--enable-driver", help="prefix of the instance that must drive each enable net, "
                                                "with {index} for the slice's number")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR, help="folder of the ASAP7 NLDM Liberty files")
    arguments = parser.parse_args()

    # Read the slice's outputs and the top netlist
    module, macro, outputs = read_top(arguments.netlist, arguments.slice_lef, arguments.top)
    print(f"{macro}: {len(outputs)} outputs in {arguments.slice_lef}")
    print(f"{module.name}: {len(module.instances)} instances, {len(module.connections)} nets, "
          f"{module.assigns} assigns in {arguments.netlist}")
    pin_nets = driven_pins(module)
    counts = {"passed": 0, "failed": 0}

    def fail(message):
        counts["failed"] += 1
        print(f"FAIL {message}")

    # The slices are the instances of the LEF's macro
    slices = slice_names(module, macro)
    if not slices:
        fail(f"no instance of {macro} in {module.name}")

    # Each slice's enable and the nets that buffers and inverters drive from it. An inverter pair
    # counts as a buffer, since synthesis builds the enable's fanout from them, and a clamp whose
    # B pin sits behind an odd number of inverters fails.
    roots = find_enables(module, len(slices))
    if SHARED_ENABLE in roots.values():
        print(f"enable net {SHARED_ENABLE}: one net for all slices, as in release 1.1, "
              f"taken as the enable of every slice")
    enable_owner = defaultdict(dict)
    for index, slice_name in enumerate(slices):
        if index not in roots:
            fail(f"{slice_name}: no enable net, none of {', '.join(enable_names(index))} is in {module.name}")
            continue
        root = roots[index]
        tree = enable_tree(module, pin_nets, root)
        for net, (depth, inversions) in tree.items():
            enable_owner[net][index] = inversions
        inverted = sum(1 for depth, inversions in tree.values() if inversions % 2)
        others = [(instance, pin) for instance, pin in module.connections[root]
                  if instance not in ("port", "assign") and not CLAMP_NAME.match(instance)
                  and not (pin == "A" and is_repeater(module.instances[instance][0]))]
        print(f"{slice_name}: enable net {display(root)}, {len(tree) - 1} nets below it through buffers and "
              f"inverters, at most {max(depth for depth, inversions in tree.values())} stages deep "
              f"({len(tree) - 1 - inverted} at the root's polarity, {inverted} inverted); other pins on it: "
              f"{describe(module, others) or 'none'}")

        # After a metal-only ECO each enable must come from that slice's new gate
        if arguments.enable_driver:
            prefix = arguments.enable_driver.format(index=index)
            drivers = [instance for instance, pin in others if pin == "Y"]
            if len(drivers) != 1 or not drivers[0].startswith(prefix):
                fail(f"{slice_name}: enable net {display(root)} is driven by "
                     f"{', '.join(display(driver) for driver in drivers) or 'nothing'}, not by a gate {prefix}*")
            else:
                counts["passed"] += 1
                print(f"PASS {slice_name}: enable net {display(root)} driven by {display(drivers[0])}")

    # Read the cell functions for the enable rule
    cells = None
    try:
        paths = liberty_files(arguments.liberty_dir)
        cells = read_liberty(paths)
        print(f"cell functions: {len(cells)} cells from {len(paths)} Liberty files in {arguments.liberty_dir}")
    except (LibertyError, OSError, EOFError) as error:
        liberty_problem = f"no cell functions, {error}"
    missing_ports = [port for port in (TEST_MODE, POWER_ACK) if module.directions.get(port) != "input"]

    # Test_mode may reach each enable in one polarity at most while pwr_ack is 0. With both, an edge
    # of test_mode can race through the two paths and open all of a slice's clamps while it is unpowered.
    for index, slice_name in enumerate(slices):
        if index not in roots:
            continue
        root = roots[index]
        if cells is None:
            fail(f"{slice_name}: the enable rule cannot judge {display(root)}, {liberty_problem}")
            continue
        if missing_ports:
            fail(f"{slice_name}: the enable rule cannot judge {display(root)}, "
                 f"no input port {' or '.join(missing_ports)} in {module.name}")
            continue
        cone = EnableCone(module, pin_nets, cells, macro, outputs)
        try:
            reach = cone.analyse(root)
        except ConeError as error:
            fail(f"{slice_name}: the enable rule cannot judge {display(root)}, {error}")
            continue
        print(f"enable cone of {slice_name}: {plural(len(cone.gates), 'gate')}, {plural(len(cone.flops), 'flop')} "
              f"and the ports "
              f"{', '.join(sorted(cone.ports, key=natural_key)) or 'none'}, "
              f"{plural(len(cone.constant_gates), 'gate')} constant with {POWER_ACK} at 0")

        # End the paths at the first clamp on the enable's polarity
        tree = enable_tree(module, pin_nets, root)
        clamp = None
        for name in sorted((name for name in module.instances if CLAMP_NAME.match(name)
                            and int(CLAMP_NAME.match(name).group(1)) == index), key=natural_key):
            net = pin_nets.get((name, "B"))
            if net in tree and tree[net][1] % 2 == 0:
                clamp = name
                break
        route = tree_route(module, pin_nets, root, pin_nets[(clamp, "B")]) if clamp else []
        polarities = []
        for parity, word in ((0, "non-inverted"), (1, "inverted")):
            if parity in reach:
                count, path = reach[parity]
                shortest = "" if count == 1 else " the shortest"
                polarities.append(f"{word} on {plural(count, 'path')},{shortest} "
                                  f"{show_path(module, path, root, route, clamp)}")
        if len(reach) == 2:
            fail(f"{slice_name}: {TEST_MODE} reaches the enable in both polarities with {POWER_ACK} at 0, "
                 + ", and ".join(polarities))
        elif reach:
            counts["passed"] += 1
            word = "non-inverted" if 0 in reach else "inverted"
            print(f"PASS {slice_name}: {TEST_MODE} reaches the enable {word} only with {POWER_ACK} at 0, "
                  f"{polarities[0].split(' ', 1)[1]}")
        else:
            counts["passed"] += 1
            print(f"PASS {slice_name}: {TEST_MODE} reaches the enable in neither polarity with {POWER_ACK} at 0")

    # Nets of the slice outputs, found at the slice instances' pins
    slice_instances = sorted((name for name, (cell, pins) in module.instances.items() if cell == macro),
                             key=natural_key)
    for name in slice_instances:
        if name not in slices:
            fail(f"unexpected {macro} instance {display(name)}")
    output_nets = {}
    for slice_name in slices:
        if slice_name not in module.instances:
            continue
        for output in outputs:
            net = pin_nets.get((slice_name, output))
            if net is not None:
                output_nets[net] = (slice_name, output)

    # Check every clamp gate's cell, its A pin and its B pin
    clamps = defaultdict(list)
    for name in module.instances:
        match = CLAMP_NAME.match(name)
        if match and int(match.group(1)) < len(slices):
            clamps[int(match.group(1))].append(name)
        elif match:
            fail(f"{display(name)} belongs to no slice")
    gate_summary = {}
    cells = defaultdict(int)
    for index, slice_name in enumerate(slices):
        good_cells = 0
        good_enables = 0
        reached_clamps = set()
        for output in outputs:
            net = pin_nets.get((slice_name, output))
            if net is not None:
                reached_clamps.update(instance for instance, pin, path in
                                      trace_output(module, pin_nets, net, (slice_name, output)))
        for name in sorted(clamps[index], key=natural_key):
            cell = module.instances[name][0]
            cells[cell] += 1
            cell_good = bool(AND2_CELL.match(cell))
            if not cell_good:
                fail(f"{display(name)} is a {cell}, not the kit's AND2")

            data_net = pin_nets.get((name, "A"))
            data_good = (output_nets.get(data_net, ("",))[0] == slice_name
                         and len(module.connections[data_net]) == 2)
            if not data_good and name not in reached_clamps:
                fail(f"{display(name)}: A on {display(data_net) if data_net else 'no net'}, "
                     f"which no output of {slice_name} reaches")

            enable_net = pin_nets.get((name, "B"))
            owner = enable_owner.get(enable_net, {})
            enable_good = owner.get(index, 1) % 2 == 0
            if not enable_good:
                shown = display(enable_net) if enable_net else "no net"
                if index in owner:
                    where = f"an inverted copy of the enable of {slice_name}"
                elif owner:
                    where = (f"the enable of {', '.join(slices[other] for other in sorted(owner))}, "
                             f"not that of {slice_name}")
                else:
                    where = f"not the enable of {slice_name} or a net that buffers or inverter pairs drive from it"
                fail(f"{display(name)}: B on {shown}, {where}")
            good_cells += cell_good
            good_enables += enable_good
            # A clamp behind buffers fails on its slice output's line, which names them
            if cell_good and enable_good and data_good:
                counts["passed"] += 1
            elif not data_good and name in reached_clamps:
                counts["failed"] += 1
        gate_summary[index] = (len(clamps[index]), good_cells, good_enables)
    print("clamp cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())))

    # Check that every slice output drives one clamp's A pin and nothing else, and name what it
    # drives instead: buffers on the way to its clamp, or the gates that a missing clamp was merged into
    for index, slice_name in enumerate(slices):
        if slice_name not in module.instances:
            fail(f"no instance {slice_name} of {macro}")
            continue
        alone = 0
        buffered = 0
        unclamped = 0
        for output in sorted(outputs, key=natural_key):
            net = pin_nets.get((slice_name, output))
            if net is None:
                fail(f"{slice_name} {output}: drives no net")
                continue
            loads = [load for load in module.connections[net] if load != (slice_name, output)]
            clamp_match = CLAMP_NAME.match(loads[0][0]) if len(loads) == 1 else None
            if clamp_match and int(clamp_match.group(1)) == index and loads[0][1] == "A":
                alone += 1
                counts["passed"] += 1
                continue
            ends = trace_output(module, pin_nets, net, (slice_name, output))
            own = [end for end in ends if end[1] == "A" and CLAMP_NAME.match(end[0])
                   and int(CLAMP_NAME.match(end[0]).group(1)) == index]
            others = [end for end in ends if end not in own]
            if own:
                buffered += any(path for instance, pin, path in own)
                message = f"reaches {reached(module, own)}"
                if others:
                    message += f", and drives {reached(module, others)}"
            else:
                unclamped += 1
                bit = clamp_bit(output)
                expected = f"u_clamp{index}.u_and_{bit}"
                missing = (f", and {display(expected)} is missing"
                           if bit is not None and expected not in module.instances else "")
                message = f"reaches no clamp and drives {reached(module, others) or 'nothing'}{missing}"
            fail(f"{slice_name} {output}: net {display(net)} {message}")
        gates, good_cells, good_enables = gate_summary[index]
        if gates != len(outputs):
            fail(f"u_clamp{index}: {gates} clamp gates for the {len(outputs)} outputs of {slice_name}")
        print(f"{slice_name}: {len(outputs)} outputs, {alone} alone on a clamp's A pin, {buffered} reach a clamp "
              f"through buffers, {unclamped} reach no clamp, u_clamp{index}: {gates} gates, {good_cells} AND2, "
              f"{good_enables} with B on the slice's enable")

    print(f"{counts['passed']} passed, {counts['failed']} failed")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
