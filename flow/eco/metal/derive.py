# Metal-only patch for release 1.4

import argparse
import csv
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import Netlist, lef_directions  # noqa: E402

TIMER = "u_frame_timer"
CLEARED = ("pending_q", "candidate_q", "pair_q", "largest_q", "frame_cycles")
CLEARED_COUNT = 132
TIMER_COUNT = 196
RESET_GATE = "u_rst_core_sync.u_bypass_select"
POWER = "u_power"
# SLICE_RESET, TWIDDLE_LOAD, SLICES_ON and DOWN_STOP, the states of xsp_power_seq
# in which VDD_SW is held up
POWERED_STATES = (3, 4, 5, 6)
BANDS = 4
CLAMP_BITS = 72
TIMER_SAMPLES = 24
SIGNATURE_BITS = 512
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

def liberty_cells(paths):
    """Output functions of every cell, and whether it holds state"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"functions": {}, "state": False}
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cells[cell]["state"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


def compile_function(expression):
    """Python function of a Liberty expression, for any values that have ~, & and |"""
    expression = expression.strip()
    if expression in ("0", "1"):
        constant = expression == "1"
        return lambda values, one: one if constant else one ^ one
    text = re.sub(r"([A-Za-z_]\w*)", r"values['\1']", expression)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval("lambda values, one: " + text)


class Bdd:
    """Reduced ordered decision diagrams, nodes 0 and 1 being the constants"""

    def __init__(self):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.memo = {}
        self.levels = {}

    def variable(self, name):
        if name not in self.levels:
            self.levels[name] = len(self.levels)
        return self.make(self.levels[name], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def apply(self, op, a, b):
        if op == "and":
            if a == 0 or b == 0:
                return 0
            if a == 1 or a == b:
                return b
            if b == 1:
                return a
        elif op == "or":
            if a == 1 or b == 1:
                return 1
            if a == 0 or a == b:
                return b
            if b == 0:
                return a
        else:
            if a == b:
                return 0
            if a == 0:
                return b
            if b == 0:
                return a
        if a > b:
            a, b = b, a
        key = (op, a, b)
        result = self.memo.get(key)
        if result is not None:
            return result
        level_a, low_a, high_a = self.nodes[a]
        level_b, low_b, high_b = self.nodes[b]
        level = min(level_a, level_b)
        if level_a != level:
            low_a = high_a = a
        if level_b != level:
            low_b = high_b = b
        result = self.make(level, self.apply(op, low_a, low_b), self.apply(op, high_a, high_b))
        self.memo[key] = result
        return result

    def both(self, a, b):
        return self.apply("and", a, b)

    def either(self, a, b):
        return self.apply("or", a, b)

    def invert(self, a):
        return self.apply("xor", a, 1)

    def support(self, node):
        names = {level: name for name, level in self.levels.items()}
        seen, found, stack = set(), set(), [node]
        while stack:
            current = stack.pop()
            if current < 2 or current in seen:
                continue
            seen.add(current)
            level, low, high = self.nodes[current]
            found.add(names[level])
            stack += [low, high]
        return found


class Function:
    """A node of a Bdd with the operators of the compiled cell functions"""

    def __init__(self, bdd, node):
        self.bdd = bdd
        self.node = node

    def __and__(self, other):
        return Function(self.bdd, self.bdd.both(self.node, other.node))

    def __or__(self, other):
        return Function(self.bdd, self.bdd.either(self.node, other.node))

    def __invert__(self):
        return Function(self.bdd, self.bdd.invert(self.node))


class Logic:
    """Functions of the nets over their roots: outputs of registers and macros, and ports"""

    def __init__(self, netlist, cells, bdd=None, signatures=None):
        self.netlist = netlist
        self.cells = cells
        self.compiled = {}
        self.bdd = bdd or Bdd()
        self.one = Function(self.bdd, 1)
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.random = random.Random(14)
        self.signatures = dict(signatures or {})

    def gate(self, cell_name, pin=None):
        """Compiled function and output pin of a combinational cell, or None for a root"""
        cell = self.netlist.cells[cell_name]
        library = self.cells.get(cell["master"])
        if library is None or library["state"]:
            return None
        if pin is None:
            outputs = [name for name in library["functions"] if name in cell["pins"]] or list(library["functions"])
            pin = outputs[0] if outputs else None
        if pin not in library["functions"]:
            return None
        key = (cell["master"], pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(library["functions"][pin])
        return self.compiled[key], pin

    def output(self, cell_name):
        gate = self.gate(cell_name)
        return self.netlist.cells[cell_name]["pins"].get(gate[1]) if gate else None

    def root(self, net):
        """Name of the root that drives a net, or None for a gate's output"""
        if net in CONSTANTS:
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port:" + net
        if self.gate(driver[0], driver[1]) is None:
            return f"pin:{driver[0]}/{driver[1]}"
        return None

    def inputs(self, cell_name, out_pin):
        cell = self.netlist.cells[cell_name]
        functions = self.cells[cell["master"]]["functions"]
        return {pin: net for pin, net in cell["pins"].items() if pin not in functions and pin != out_pin}

    def evaluate(self, net, values, leaf, combine=None):
        """Value of a net from the values of its cone's inputs, which leaf gives"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            found = leaf(current)
            if found is not None:
                values[current] = found
                stack.pop()
                continue
            cell_name, pin = self.netlist.driver[current]
            function, _ = self.gate(cell_name, pin)
            inputs = self.inputs(cell_name, pin)
            missing = [value for value in inputs.values() if value not in values]
            if missing:
                stack += missing
                continue
            arguments = {name: values[value] for name, value in inputs.items()}
            values[current] = combine(function, arguments, leaf.one) if combine else function(arguments, leaf.one)
            stack.pop()
        return values[net]

    def signature(self, net):
        """Bit-parallel random simulation value of a net"""
        def leaf(current):
            if current in CONSTANTS:
                return self.mask * CONSTANTS[current]
            if self.root(current):
                return self.random.getrandbits(SIGNATURE_BITS)
            return None
        leaf.one = self.mask
        return self.evaluate(net, self.signatures, leaf) & self.mask

    def function(self, net, memo, fixed=None):
        """Bdd node of a net, with the roots in fixed held at constants"""
        fixed = fixed or {}

        def leaf(current):
            if current in CONSTANTS:
                return Function(self.bdd, CONSTANTS[current])
            key = self.root(current)
            if key:
                return Function(self.bdd, fixed[key] if key in fixed else self.bdd.variable(key))
            return None
        leaf.one = self.one
        return self.evaluate(net, memo, leaf).node

    def roots(self, net, memo):
        """Roots in a net's cone, by its structure"""
        def leaf(current):
            if current in CONSTANTS:
                return frozenset()
            key = self.root(current)
            return frozenset([key]) if key else None
        leaf.one = frozenset()
        return self.evaluate(net, memo, leaf, lambda function, values, one: frozenset().union(*values.values()))

    def is_buffer(self, cell_name):
        gate = self.gate(cell_name)
        if gate is None:
            return False
        function = self.cells[self.netlist.cells[cell_name]["master"]]["functions"][gate[1]]
        inputs = self.inputs(cell_name, gate[1])
        return len(inputs) == 1 and function.strip() == next(iter(inputs))

    def tree_root(self, net):
        """First net of the buffer tree that a net belongs to"""
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or not self.is_buffer(driver[0]):
                return net
            net = next(iter(self.inputs(driver[0], driver[1]).values()))

    def reach(self, net, memo):
        """Registers and macros that a net reaches through gates"""
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        found = set()
        for cell_name, _ in self.netlist.loads.get(net, []):
            out_net = self.output(cell_name)
            if self.gate(cell_name) is None:
                found.add(cell_name)
            elif out_net:
                found |= self.reach(out_net, memo)
        memo[net] = frozenset(found)
        return memo[net]

    def family(self, reference, memo):
        """Nets whose function is a Bdd or its complement: alike in simulation, then exactly"""
        names = {level: name for name, level in self.bdd.levels.items()}
        roots = {}
        for net in list(self.netlist.driver) + list(self.netlist.loads):
            key = self.root(net)
            if key:
                roots[key] = net
        cache = {0: 0, 1: self.mask}

        def simulate(node):
            if node not in cache:
                level, low, high = self.bdd.nodes[node]
                variable = self.signature(roots[names[level]])
                cache[node] = (variable & simulate(high)) | (~variable & self.mask & simulate(low))
            return cache[node]

        wanted = simulate(reference)
        equal, complement = [], []
        for net in self.netlist.driver:
            if self.signature(net) not in (wanted, wanted ^ self.mask):
                continue
            node = self.function(net, memo)
            if node == reference:
                equal.append(net)
            elif node == self.bdd.invert(reference):
                complement.append(net)
        return equal, complement


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def lef_pins(paths):
    """Size of every macro and the centre of each pin's first shape, in microns"""
    macros = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                macros[master] = {"size": (0.0, 0.0), "pins": {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == "SIZE":
                macros[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin and pin not in macros[master]["pins"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                macros[master]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return macros


class Layout:
    """Placed components, and the routed wires of chosen nets, from the DEF"""

    def __init__(self, path, macros, netlist):
        self.path = path
        self.macros = macros
        self.places = {}
        self.wires = {}
        self.units = 1000.0
        self.pins_of = {}
        for net, driver in netlist.driver.items():
            self.pins_of.setdefault(net, []).append(driver)
        for net, loads in netlist.loads.items():
            self.pins_of.setdefault(net, []).extend(loads)
        section = False
        statement = ""
        with open(path) as def_file:
            for line in def_file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif section:
                    statement += line
                    if ";" not in line:
                        continue
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
                    if match:
                        self.places[match.group(1).replace("\\", "")] = (
                            match.group(2), int(match.group(3)) / self.units, int(match.group(4)) / self.units,
                            match.group(5))
                    statement = ""

    def pin(self, instance, pin):
        """Centre of an instance's pin, in microns"""
        if instance not in self.places:
            fail(f"{instance} is not placed in {self.path}")
        master, x, y, orient = self.places[instance]
        width, height = self.macros[master]["size"]
        px, py = self.macros[master]["pins"].get(pin, (width / 2, height / 2))
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        return (x + px, y + py)

    def read_wires(self, nets):
        """Segments of the routed wires of the named nets"""
        wanted = set(nets) - set(self.wires)
        if not wanted:
            return
        section = False
        name = None
        words = []
        with open(self.path) as def_file:
            for line in def_file:
                if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                    section = line.startswith("NETS")
                    continue
                if not section:
                    continue
                if line.startswith("END NETS"):
                    break
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    words = []
                if name in wanted:
                    words += stripped.split()
                    if stripped.endswith(";"):
                        self.wires[name] = self.segments(words)
                        name = None
        for net in wanted:
            self.wires.setdefault(net, [])

    def segments(self, words):
        found = []
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                last = None
            if word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
                continue
            if word == "(" and index + 2 < len(words):
                x_word, y_word = words[index + 1], words[index + 2]
                if last is None and "*" in (x_word, y_word):
                    index += 1
                    continue
                if x_word.lstrip("-").isdigit() or x_word == "*":
                    x = last[0] if x_word == "*" else int(x_word) / self.units
                    y = last[1] if y_word == "*" else int(y_word) / self.units
                    found.append((last or (x, y), (x, y)))
                    last = (x, y)
            index += 1
        return found

    def distance(self, point, net, leaving=()):
        """Manhattan distance from a point to a net's wires and pins, without the pins that leave it"""
        self.read_wires([net])
        distances = [to_segment(point, segment) for segment in self.wires[net]]
        distances += [manhattan(point, self.pin(c, p)) for c, p in self.pins_of.get(net, [])
                      if c in self.places and (c, p) not in leaving]
        return min(distances) if distances else None

    def nearest(self, point, nets):
        """Net of a family that passes nearest a point, and its distance"""
        best = None
        self.read_wires(nets)
        for net in nets:
            distance = self.distance(point, net)
            if distance is not None and (best is None or distance < best[1]):
                best = (net, distance)
        return best


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def to_segment(point, segment):
    (x0, y0), (x1, y1) = segment
    x = min(max(point[0], min(x0, x1)), max(x0, x1))
    y = min(max(point[1], min(y0, y1)), max(y0, y1))
    return manhattan(point, (x, y))


# ---------------------------------------------------------------------------
# Spares and the patch
# ---------------------------------------------------------------------------

class Spares:
    """Spare cells of the clusters, as the spare script recorded them"""

    def __init__(self, folder, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.record = os.path.join(folder, "spares.csv")
        units = os.path.join(folder, "spare_clusters.csv")
        for path in (self.record, units):
            if not os.path.exists(path):
                fail(f"no {path}")
        with open(self.record) as handle:
            self.spares = {row["instance"]: row for row in csv.DictReader(handle)}
        with open(units) as handle:
            self.units = {row["cluster"]: row["unit"] for row in csv.DictReader(handle)}
        for name, spare in self.spares.items():
            if name not in netlist.cells or netlist.cells[name]["master"] != spare["master"]:
                fail(f"spare {name} {spare['master']} of {self.record} is not in the netlist as such")
        self.ties = {spare["cluster"]: netlist.cells[name]["pins"]["L"]
                     for name, spare in self.spares.items() if spare["role"] == "tie"}
        self.taken = set()

    def cluster(self, unit):
        found = [name for name, pattern in self.units.items() if pattern == unit + ".*"]
        if len(found) != 1:
            fail(f"{len(found)} spare clusters serve {unit}")
        return found[0]

    def free(self, name):
        """A spare is free while every input sits on its cluster's tie and its output is open"""
        spare = self.spares[name]
        outputs = self.cells[spare["master"]]["functions"]
        for pin, net in self.netlist.cells[name]["pins"].items():
            if pin in outputs or net != self.ties.get(spare["cluster"]):
                return False
        return name not in self.taken

    def take(self, cluster, master_pattern, purpose):
        def order(name):
            return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
        for name in sorted(self.spares, key=order):
            spare = self.spares[name]
            if spare["cluster"] == cluster and spare["role"] == "gate" and \
                    re.fullmatch(master_pattern, spare["master"]) and self.free(name):
                self.taken.add(name)
                return {"instance": name, "master": spare["master"], "cluster": cluster, "purpose": purpose}
        fail(f"no free {master_pattern} in spare cluster {cluster}")


class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.spares = []
        self.nets = []
        self.connections = []
        self.open = []
        self.notes = []

    def new_net(self, name):
        if name in self.netlist.driver or name in self.netlist.loads or name in self.nets:
            fail(f"net {name} exists already")
        self.nets.append(name)
        return name

    def connect(self, instance, pin, net):
        self.connections.append({"instance": instance, "pin": pin, "net": net,
                                 "old": self.netlist.cells[instance]["pins"].get(pin, "")})

    def applied(self, directions):
        """A copy of the netlist with the patch made"""
        copy = Netlist.__new__(Netlist)
        copy.cells = {name: {"master": cell["master"], "pins": dict(cell["pins"])}
                      for name, cell in self.netlist.cells.items()}
        copy.alias = {}
        for connection in self.connections:
            copy.cells[connection["instance"]]["pins"][connection["pin"]] = connection["net"]
        for instance, pin in self.open:
            copy.cells[instance]["pins"].pop(pin, None)
        copy.driver = {}
        copy.loads = {}
        for name, cell in copy.cells.items():
            for pin, net in cell["pins"].items():
                if directions[cell["master"]].get(pin) == "OUTPUT":
                    if net in copy.driver:
                        fail(f"the patch gives net {net} two drivers")
                    copy.driver[net] = (name, pin)
                else:
                    copy.loads.setdefault(net, []).append((name, pin))
        return copy


# ---------------------------------------------------------------------------
# Frame timer: a loss clears what a start clears
# ---------------------------------------------------------------------------

def derive_timer(design, reset, loss, loss_n_nets):
    netlist, logic, bdd, memo = design["netlist"], design["logic"], design["logic"].bdd, design["memo"]
    pattern = re.compile(re.escape(TIMER) + r"\.(\w+)\[")
    timer = [name for name in netlist.cells if name.startswith(TIMER + ".") and netlist.cells[name]["pins"].get("QN")]
    cleared = sorted(name for name in timer if pattern.match(name) and pattern.match(name).group(1) in CLEARED)
    if len(timer) != TIMER_COUNT or len(cleared) != CLEARED_COUNT:
        fail(f"the timer has {len(timer)} registers and {len(cleared)} of its cleared groups, "
             f"not {TIMER_COUNT} and {CLEARED_COUNT}")
    cleared_set = set(cleared)
    timer_roots = {f"pin:{name}/QN" for name in timer}
    print(f"Timer: {len(cleared)} of its {len(timer)} registers lie in {', '.join(CLEARED)}")

    # Take the next states with the timer's own registers held at random values
    rng = random.Random(1404)
    samples = []
    for _ in range(TIMER_SAMPLES):
        fixed = {key: rng.choice((0, 1)) for key in timer_roots}
        sample_memo = {}
        samples.append((fixed, {flop: logic.function(netlist.cells[flop]["pins"]["D"], sample_memo, fixed)
                                for flop in cleared}))

    # Find the clear: what holds every cleared register at 0 whatever the timer holds
    kept = 0
    for _, next_states in samples:
        for node in next_states.values():
            kept = bdd.either(kept, node)
    clear = bdd.invert(kept)
    if clear in (0, 1) or bdd.both(reset, kept) != 0 or clear == reset:
        fail("the timer's registers show no clear that takes the reset and a start")
    if bdd.both(clear, loss) != 0:
        fail("the timer's registers are cleared by a loss already")
    start = bdd.both(clear, bdd.invert(reset))
    start_roots = bdd.support(clear) - bdd.support(reset)
    print(f"Timer clear: a function of {len(bdd.support(clear))} roots, {len(start_roots)} of them besides the reset")

    # Find the nets at the edge of the cleared registers' cones that carry no timer state
    region = set()
    for flop in cleared:
        stack = [netlist.cells[flop]["pins"]["D"]]
        while stack:
            net = stack.pop()
            if net in region or net in CONSTANTS or logic.root(net):
                continue
            region.add(net)
            cell_name, pin = netlist.driver[net]
            stack += list(logic.inputs(cell_name, pin).values())
    structural = {}
    timer_state = {net: bool(logic.roots(net, structural) & timer_roots) for net in region}
    edge = set()
    for net in region:
        if timer_state[net]:
            continue
        for cell_name, _ in netlist.loads.get(net, []):
            out_net = logic.output(cell_name)
            if (logic.gate(cell_name) is None and cell_name in cleared_set) or \
                    (out_net in region and timer_state[out_net]):
                edge.add(net)

    # Sort the edge nets that carry the start by its polarity
    inverted, true = [], []
    for net in sorted(edge):
        node = logic.function(net, memo)
        if not bdd.support(node) & start_roots:
            continue
        if bdd.both(node, start) == 0:
            inverted.append(net)
        elif bdd.both(bdd.invert(node), start) == 0:
            true.append(net)
        else:
            fail(f"net {net} at the edge of the timer depends on the start and is no clear")
    print(f"Timer clear: {len(inverted)} inverted and {len(true)} true nets at the edge: "
          f"{', '.join(inverted + true)}")
    sources = sorted({logic.tree_root(net) for net in inverted if logic.function(net, memo) == bdd.invert(clear)})
    if len(sources) != 1:
        fail(f"{len(sources)} buffer trees carry the timer's inverted clear: {sources}")
    source = sources[0]

    # Walk each edge net's buffer tree and take the pins that serve cleared registers alone
    reach_memo = {}
    moves = {"inverted": [], "true": []}
    trees = set()
    for kind, nets in (("inverted", inverted), ("true", true)):
        for top in dict.fromkeys(logic.tree_root(net) for net in nets):
            if top in trees:
                continue
            trees.add(top)
            stack = [top]
            while stack:
                net = stack.pop()
                for cell_name, pin in sorted(netlist.loads.get(net, [])):
                    out_net = logic.output(cell_name)
                    reached = logic.reach(out_net, reach_memo) if logic.gate(cell_name) else {cell_name}
                    if not reached & cleared_set:
                        continue
                    if reached <= cleared_set:
                        moves[kind].append((cell_name, pin))
                    elif logic.is_buffer(cell_name):
                        stack.append(out_net)
                    else:
                        fail(f"{cell_name}/{pin} on {net} serves cleared registers and others")
    print(f"Timer: {len(moves['inverted'])} inverted and {len(moves['true'])} true clear pins serve the "
          f"cleared registers alone")

    # Gate the inverted clear with the inverted loss, and take the true pins off both
    layout, spares, patch = design["layout"], design["spares"], design["patch"]
    cluster = spares.cluster(TIMER)
    gate = spares.take(cluster, r"AND2x\d+_ASAP7_75t_[RL]", "timer clear with the loss")
    if not loss_n_nets:
        fail("no net carries the inverted loss")
    loss_n = layout.nearest(layout.pin(gate["instance"], "B"), loss_n_nets)
    run = patch.new_net("eco14_timer_run")
    patch.spares.append(gate)
    patch.connect(gate["instance"], "A", source)
    patch.connect(gate["instance"], "B", loss_n[0])
    patch.connect(gate["instance"], "Y", run)
    for cell_name, pin in moves["inverted"]:
        patch.connect(cell_name, pin, run)
    if moves["true"]:
        gate = spares.take(cluster, r"NAND2x\w+_ASAP7_75t_[RL]", "timer clear or the loss")
        stop = patch.new_net("eco14_timer_clear")
        patch.spares.append(gate)
        patch.connect(gate["instance"], "A", source)
        patch.connect(gate["instance"], "B", loss_n[0])
        patch.connect(gate["instance"], "Y", stop)
        for cell_name, pin in moves["true"]:
            patch.connect(cell_name, pin, stop)
    patch.notes.append(f"timer: inverted clear {source}, inverted loss {loss_n[0]} at {loss_n[1]:.1f} um")

    # Check the cleared registers: each next state must be the old one without a loss
    copy = patch.applied(design["directions"])
    patched = Logic(copy, logic.cells, bdd)
    for fixed, next_states in samples:
        patched_memo = {}
        for flop in cleared:
            if patched.function(copy.cells[flop]["pins"]["D"], patched_memo, fixed) != \
                    bdd.both(next_states[flop], bdd.invert(loss)):
                fail(f"the patched next state of {flop} is not its old one without a loss")
    print(f"Timer: the patched next states of all {len(cleared)} cleared registers equal the old ones "
          f"without a loss, at {len(samples)} random states of the timer")


# ---------------------------------------------------------------------------
# Clamp enables: old enable & (pwr_ack | ~test_mode)
# ---------------------------------------------------------------------------

def port_family(design, name):
    """Nets of a port's buffer tree"""
    logic, memo = design["logic"], design["memo"]
    wanted = logic.function(name, memo)
    nets = [net for net in logic.netlist.driver if logic.signature(net) == logic.signature(name)]
    return [name] + [net for net in nets if logic.function(net, memo) == wanted]


def derive_band(design, band, test_mode_nets, pwr_ack_nets):
    netlist, logic, bdd, memo = design["netlist"], design["logic"], design["logic"].bdd, design["memo"]
    clamps = [f"u_clamp{band}.u_and_{bit}" for bit in range(CLAMP_BITS)]
    for clamp in clamps:
        if clamp not in netlist.cells:
            fail(f"no clamp {clamp}")

    # Follow the clamps' enable pins back through buffers to one gate
    roots = {logic.tree_root(netlist.cells[clamp]["pins"]["B"]) for clamp in clamps}
    if len(roots) != 1:
        fail(f"the clamps of band {band} take their enable from {len(roots)} gates: {sorted(roots)}")
    enable = roots.pop()
    old_gate, old_pin = netlist.driver[enable]

    # Check that the gate gives the old enable: the copy's isolation off, or the scan opening
    copies = [name for name in netlist.cells if name.startswith(f"u_iso{band}.iso_q")]
    if len(copies) != 1:
        fail(f"{len(copies)} isolation copies in u_iso{band}")
    isolated = bdd.invert(logic.function(netlist.cells[copies[0]]["pins"]["QN"], memo))
    ports = {name: logic.function(name, memo) for name in ("test_mode", "scan_en", "pwr_ack")}
    test_open = bdd.both(bdd.both(ports["test_mode"], ports["scan_en"]), ports["pwr_ack"])
    if logic.function(enable, memo) != bdd.either(bdd.invert(isolated), test_open):
        fail(f"{enable} of {old_gate} is not the old enable of band {band}")

    # Check that the enable tree feeds the clamps and nothing else
    stack, tree = [enable], []
    while stack:
        net = stack.pop()
        tree.append(net)
        for cell_name, pin in netlist.loads.get(net, []):
            if logic.is_buffer(cell_name):
                stack.append(logic.output(cell_name))
            elif cell_name not in clamps:
                fail(f"{cell_name}/{pin} on the enable tree of band {band} is no clamp")

    # Drive the enable from the cluster's LVT OA21, and the old gate onto a net of its own
    layout, spares, patch = design["layout"], design["spares"], design["patch"]
    cluster = spares.cluster(f"u_iso{band}")
    inverter = spares.take(cluster, r"INVx\d+_ASAP7_75t_[RL]", f"band {band} test_mode inverted")
    gate = spares.take(cluster, r"OA21x2_ASAP7_75t_L", f"band {band} clamp enable")
    test_mode = layout.nearest(layout.pin(inverter["instance"], "A"), test_mode_nets)
    pwr_ack = layout.nearest(layout.pin(gate["instance"], "A1"), pwr_ack_nets)
    old = patch.new_net(f"eco14_band{band}_old_enable")
    test_mode_n = patch.new_net(f"eco14_band{band}_test_mode_n")
    patch.spares += [inverter, gate]
    patch.connect(inverter["instance"], "A", test_mode[0])
    patch.connect(inverter["instance"], "Y", test_mode_n)
    patch.connect(gate["instance"], "A1", pwr_ack[0])
    patch.connect(gate["instance"], "A2", test_mode_n)
    patch.connect(gate["instance"], "B", old)
    patch.connect(old_gate, old_pin, old)
    patch.connect(gate["instance"], "Y", enable)
    patch.notes.append(f"band {band}: enable {enable} of {old_gate} {netlist.cells[old_gate]['master']}, "
                       f"{len(tree)} nets to {CLAMP_BITS} clamps; test_mode from {test_mode[0]} at "
                       f"{test_mode[1]:.1f} um, pwr_ack from {pwr_ack[0]} at {pwr_ack[1]:.1f} um")
    print(f"Band {band}: enable {enable} of {old_gate}, test_mode {test_mode[1]:.1f} um away on {test_mode[0]}")


# ---------------------------------------------------------------------------
# Whole patch
# ---------------------------------------------------------------------------

def verify(design):
    """Compare every register and macro input before and after the patch"""
    netlist, logic, bdd = design["netlist"], design["logic"], design["logic"].bdd
    copy = design["patch"].applied(design["directions"])

    # Give both netlists the same root values, so that only the patched cones differ
    for net in list(netlist.driver) + list(netlist.loads):
        if logic.root(net):
            logic.signature(net)
    patched = Logic(copy, logic.cells, bdd, {net: value for net, value in logic.signatures.items()
                                             if logic.root(net)})
    changed = []
    for name, cell in netlist.cells.items():
        if logic.gate(name) is not None:
            continue
        for pin, net in cell["pins"].items():
            new_net = copy.cells[name]["pins"].get(pin)
            if design["directions"][cell["master"]].get(pin) == "OUTPUT" or new_net is None:
                continue
            if logic.signature(net) != patched.signature(new_net):
                changed.append((name, pin))

    # Only the cleared registers and what the clamps reach may change
    reach_memo = {}
    allowed = {name for name in netlist.cells if name.startswith(TIMER + ".") and
               any(f".{group}[" in name for group in CLEARED)}
    for band in range(BANDS):
        for bit in range(CLAMP_BITS):
            allowed |= logic.reach(netlist.cells[f"u_clamp{band}.u_and_{bit}"]["pins"]["Y"], reach_memo)
    outside = [f"{name}/{pin}" for name, pin in changed if name not in allowed]
    if outside:
        fail(f"the patch changes {len(outside)} register or macro inputs outside the timer and the clamps' loads: "
             f"{', '.join(outside[:8])}")
    print(f"Patch: {len(changed)} register and macro inputs change, all in the timer's cleared groups "
          f"or behind the clamps")
    groups = {}
    for name, pin in changed:
        group = re.sub(r"(\[\d+\])*\$.*$", "", name) + "/" + pin
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items()):
        print(f"  {count:3} {group}")

    # Check the clamp enables against the new RTL, exactly
    memo, patched_memo = {}, {}
    test_mode = logic.function("test_mode", memo)
    pwr_ack = logic.function("pwr_ack", memo)
    for band in range(BANDS):
        pin = (f"u_clamp{band}.u_and_0", "B")
        old = logic.function(netlist.cells[pin[0]]["pins"][pin[1]], memo)
        new = patched.function(copy.cells[pin[0]]["pins"][pin[1]], patched_memo)
        if new != bdd.both(old, bdd.either(pwr_ack, bdd.invert(test_mode))):
            fail(f"the patched enable of band {band} is not the old one and (pwr_ack or not test_mode)")
    print(f"Patch: the clamp enables of all {BANDS} bands equal old & (pwr_ack | ~test_mode)")


def write_patch(path, netlist_path, patch):
    def word(text):
        return "{" + text + "}"

    with open(path, "w") as out:
        out.write(f"# Patch for release 1.4, written by flow/eco/metal/derive.py from {netlist_path}\n")
        out.write("set eco_spares {\n")
        for spare in patch.spares:
            out.write(f"  {{{word(spare['instance'])} {spare['master']} {spare['cluster']} {word(spare['purpose'])}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n" + "".join(f"  {word(net)}\n" for net in patch.nets) + "}\n")
        out.write("set eco_connections {\n")
        for connection in patch.connections:
            out.write(f"  {{{word(connection['instance'])} {connection['pin']} {word(connection['net'])}}}\n")
        out.write("}\n")
        out.write("set eco_open {\n" + "".join(f"  {{{word(name)} {pin}}}\n" for name, pin in patch.open) + "}\n")
    print(f"Wrote {path}")


def report(patch, layout):
    """Spares, new nets and rewired pins, with the Manhattan length of each new connection"""
    ends = {}
    for connection in patch.connections:
        ends.setdefault(connection["net"], []).append(connection)
    leaving = {(c["instance"], c["pin"]) for c in patch.connections}
    layout.read_wires([net for net in ends if net not in patch.nets])
    print()
    print(f"Spares used: {len(patch.spares)}")
    for spare in patch.spares:
        print(f"  {spare['instance']:24} {spare['master']:22} {spare['cluster']:12} {spare['purpose']}")
    print(f"New nets: {len(patch.nets)}")
    for net in patch.nets:
        points = [layout.pin(c["instance"], c["pin"]) for c in ends.get(net, [])]
        width = max(p[0] for p in points) - min(p[0] for p in points)
        height = max(p[1] for p in points) - min(p[1] for p in points)
        print(f"  {net:28} {len(points):3} pins, half perimeter {width + height:6.1f} um")
    print(f"Rewired pins: {len(patch.connections)} (pin, old net, new net, length to the nearest pin or wire)")
    for connection in patch.connections:
        point = layout.pin(connection["instance"], connection["pin"])
        net = connection["net"]
        if net in patch.nets:
            others = [layout.pin(c["instance"], c["pin"]) for c in ends[net] if c is not connection]
            length = min(manhattan(point, other) for other in others)
        else:
            length = layout.distance(point, net, leaving) or 0.0
        old = connection["old"] or "(open)"
        print(f"  {connection['instance'] + '/' + connection['pin']:32} {old:26} {net:28} {length:7.1f} um")
    for note in patch.notes:
        print(f"Note: {note}")


def main():
    parser = argparse.ArgumentParser(description="Derive the metal-only patch of release 1.4")
    parser.add_argument("folder", help="routed top: 6_final.v, 6_final.def, spares.csv, spare_clusters.csv")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch, as Tcl for the ECO stage")
    args = parser.parse_args()

    # Read the routed top
    folder = os.path.abspath(args.folder)
    netlist_path = os.path.join(folder, "6_final.v")
    def_path = os.path.join(folder, "6_final.def")
    for path in (netlist_path, def_path):
        if not os.path.exists(path):
            fail(f"no {path}")
    print(f"Reading {netlist_path}")
    directions = lef_directions(args.lef)
    cells = liberty_cells(args.lib)
    netlist = Netlist(netlist_path, directions)
    logic = Logic(netlist, cells)
    design = {"netlist": netlist, "logic": logic, "memo": {}, "directions": directions,
              "layout": Layout(def_path, lef_pins(args.lef), netlist),
              "spares": Spares(folder, netlist, cells), "patch": Patch(netlist)}
    print(f"{len(netlist.cells)} cells, {len(design['spares'].spares)} spares in {design['spares'].record}")

    # Build the reset and the loss of the power sequencer as its RTL gives them
    bdd, memo = logic.bdd, design["memo"]

    def only(pattern):
        found = [name for name in netlist.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} cells match {pattern}")
        return found[0]

    def q_of(flop):
        return bdd.invert(logic.function(netlist.cells[flop]["pins"]["QN"], memo))

    reset = logic.function(netlist.cells[only(re.escape(RESET_GATE))]["pins"]["Y"], memo)
    state = [q_of(only(re.escape(f"{POWER}.state_q[{bit}]") + r"\$.*")) for bit in range(3)]
    ack_seen = q_of(only(re.escape(f"{POWER}.u_ack_sync.stage2") + r"\$.*"))
    powered = 0
    for code in POWERED_STATES:
        match = 1
        for bit in range(3):
            match = bdd.both(match, state[bit] if (code >> bit) & 1 else bdd.invert(state[bit]))
        powered = bdd.either(powered, match)
    loss = bdd.both(bdd.both(bdd.invert(reset), powered), bdd.invert(ack_seen))
    loss_nets, loss_n_nets = logic.family(loss, memo)
    print(f"Loss: {len(loss_nets)} nets carry it and {len(loss_n_nets)} its complement")

    # Derive both patches, check them and write them out
    derive_timer(design, reset, loss, loss_n_nets)
    test_mode_nets = port_family(design, "test_mode")
    pwr_ack_nets = port_family(design, "pwr_ack")
    for band in range(BANDS):
        derive_band(design, band, test_mode_nets, pwr_ack_nets)
    verify(design)
    write_patch(args.out, netlist_path, design["patch"])
    report(design["patch"], design["layout"])


if __name__ == "__main__":
    main()
