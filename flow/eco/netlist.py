# Flat gate-level netlists for the ECO scripts

import re

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ ?|\S+)\s*=\s*(.+?)\s*;$", re.S)


def clean(name):
    """Net or instance name without Verilog escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name


def lef_directions(paths):
    """Direction of every pin of every macro in the LEF files, as {master: {pin: dir}}"""
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


class Netlist:
    """Instances with their pins, and for each net its driver and loads"""

    def __init__(self, path, directions):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "input", "output", "wire", "inout", "endmodule")):
                continue
            if statement.startswith("endmodule"):
                continue
            match = ASSIGN.match(statement + ";")
            if match:
                self.alias[clean(match.group(1))] = clean(match.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"FAIL {path}: unread statement {statement[:80]}")
            name = clean(match.group(2))
            pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
            self.cells[name] = {"master": match.group(1), "pins": pins}
        for name, cell in self.cells.items():
            pins = directions.get(cell["master"])
            if pins is None:
                raise SystemExit(f"FAIL {path}: no LEF for {cell['master']} of {name}")
            for pin, net in cell["pins"].items():
                net = self.resolve(net)
                cell["pins"][pin] = net
                if pins.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def find(self, pattern):
        """Instances whose name matches a regular expression"""
        return [name for name in self.cells if re.fullmatch(pattern, name)]
