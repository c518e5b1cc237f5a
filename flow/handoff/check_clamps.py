#!/usr/bin/env python3
# Slice output clamps in the routed top netlist

import argparse
import re
import sys
from collections import defaultdict

SLICES = [f"u_slice{index}" for index in range(4)]
CLAMP_NAME = re.compile(r"u_clamp(\d+)\.u_and_(\d+)$")
AND2_CELL = re.compile(r"AND2x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER_CELL = re.compile(r"(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"INVx\w+_ASAP7_75t_(R|L|SL)$")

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
        self.instances = {}
        self.connections = defaultdict(list)
        self.assigns = 0
        self.seek_module(top)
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


def find_enables(module):
    # Root net of each slice's enable, or the shared one for every slice
    roots = {}
    for index in range(len(SLICES)):
        present = [name for name in enable_names(index) if name in module.connections]
        if present:
            roots[index] = present[0]
    if not roots and SHARED_ENABLE in module.connections:
        roots = {index: SHARED_ENABLE for index in range(len(SLICES))}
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


def main():
    parser = argparse.ArgumentParser(description="Check the slice output clamps of a routed top netlist")
    parser.add_argument("netlist")
    parser.add_argument("slice_lef")
    parser.add_argument("--top", default="xsp_top")
    parser.add_argument("--enable-driver", help="prefix of the instance that must drive each enable net, "
                                                "with {index} for the slice's number")
    arguments = parser.parse_args()

    # Read the slice's outputs and the top netlist
    module, macro, outputs = read_top(arguments.netlist, arguments.slice_lef, arguments.top)
    print(f"{macro}: {len(outputs)} outputs in {arguments.slice_lef}")
    print(f"{arguments.top}: {len(module.instances)} instances, {len(module.connections)} nets, "
          f"{module.assigns} assigns in {arguments.netlist}")
    pin_nets = driven_pins(module)
    counts = {"passed": 0, "failed": 0}

    def fail(message):
        counts["failed"] += 1
        print(f"FAIL {message}")

    # Each slice's enable and the nets that buffers and inverters drive from it. An inverter pair
    # counts as a buffer, since synthesis builds the enable's fanout from them, and a clamp whose
    # B pin sits behind an odd number of inverters fails.
    roots = find_enables(module)
    if SHARED_ENABLE in roots.values():
        print(f"enable net {SHARED_ENABLE}: one net for all slices, as in release 1.1, "
              f"taken as the enable of every slice")
    enable_owner = defaultdict(dict)
    for index, slice_name in enumerate(SLICES):
        if index not in roots:
            fail(f"{slice_name}: no enable net, none of {', '.join(enable_names(index))} is in {arguments.top}")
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

    # Nets of the slice outputs, found at the slice instances' pins
    slice_instances = sorted((name for name, (cell, pins) in module.instances.items() if cell == macro),
                             key=natural_key)
    for name in slice_instances:
        if name not in SLICES:
            fail(f"unexpected {macro} instance {display(name)}")
    output_nets = {}
    for slice_name in SLICES:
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
        if match and int(match.group(1)) < len(SLICES):
            clamps[int(match.group(1))].append(name)
        elif match:
            fail(f"{display(name)} belongs to no slice")
    gate_summary = {}
    cells = defaultdict(int)
    for index, slice_name in enumerate(SLICES):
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
                    where = (f"the enable of {', '.join(SLICES[other] for other in sorted(owner))}, "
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
    for index, slice_name in enumerate(SLICES):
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
