# Patch of a register's next-state cone, from a new synthesis onto a routed netlist

import argparse
import gzip
import itertools
import re
import sys

from netlist import Netlist, lef_directions

SYNTH_GATE = re.compile(r"_\d+_")
SEARCH_RADIUS = 20.0


def liberty_functions(paths):
    """Boolean function of each single-output cell, as {master: (pin, expression)}"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[cell] = (pin, match.group(1))
    return functions


def compile_function(expression):
    """Python lambda of a Liberty function over a dict of pin values"""
    text = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", expression)
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return eval("lambda v: bool(" + text + ")")


class Logic:
    """Values of the nets of one netlist in terms of its roots: registers, macros, ports
    and named cells, which keep their names from synthesis to layout"""

    def __init__(self, netlist, functions, is_root):
        self.netlist = netlist
        self.functions = functions
        self.is_root = is_root
        self.compiled = {}
        self.support_memo = {}

    def root_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port:" + net
        cell, pin = driver
        if self.is_root(cell, self.netlist.cells[cell]["master"]):
            return "pin:" + re.sub(r"\$.*", "", cell) + "/" + pin
        if self.netlist.cells[cell]["master"] not in self.functions:
            return "pin:" + cell + "/" + pin
        return None

    def support(self, net, depth=0):
        if net in self.support_memo:
            return self.support_memo[net]
        if net in ("1'b1", "1'h1", "1'b0", "1'h0"):
            return frozenset()
        key = self.root_key(net)
        if key or depth > 60:
            result = frozenset([key or "deep:" + net])
        else:
            cell = self.netlist.cells[self.netlist.driver[net][0]]
            out_pin = self.functions[cell["master"]][0]
            result = frozenset()
            for pin, input_net in cell["pins"].items():
                if pin != out_pin and not pin.startswith("VDD") and not pin.startswith("VSS"):
                    result |= self.support(input_net, depth + 1)
        self.support_memo[net] = result
        return result

    def value(self, net, assignment, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b1", "1'h1"):
            return True
        if net in ("1'b0", "1'h0"):
            return False
        key = self.root_key(net)
        if key:
            result = assignment[key]
        else:
            cell = self.netlist.cells[self.netlist.driver[net][0]]
            master = cell["master"]
            out_pin, expression = self.functions[master]
            if master not in self.compiled:
                self.compiled[master] = compile_function(expression)
            inputs = {pin: self.value(input_net, assignment, memo)
                      for pin, input_net in cell["pins"].items() if pin != out_pin}
            result = self.compiled[master](inputs)
        memo[net] = result
        return result

    def table(self, net, keys):
        bits = []
        for values in itertools.product((False, True), repeat=len(keys)):
            bits.append(self.value(net, dict(zip(keys, values)), {}))
        return tuple(bits)


def mffc(netlist, register, is_gate):
    """Gates whose every load lies inside the cone of the register's D pin"""
    cone = set()
    changed = True
    while changed:
        changed = False
        nets = [netlist.cells[register]["pins"]["D"]] + \
               [net for gate in cone for net in netlist.cells[gate]["pins"].values()]
        for net in nets:
            driver = netlist.driver.get(net)
            if not driver or driver[0] in cone or not is_gate(driver[0]):
                continue
            loads = netlist.loads.get(net, [])
            if all(load[0] in cone or load == (register, "D") for load in loads):
                cone.add(driver[0])
                changed = True
    return cone


def read_locations(def_path):
    """Placed location of every component of a DEF, in microns"""
    locations = {}
    units = 1000.0
    with open(def_path) as def_file:
        in_components = False
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.search(r"^\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                                  int(match.group(3)) / units)
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", required=True, help="regular expression of the register's name")
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_req")
    parser.add_argument("--out", required=True, help="patch, as Tcl for the edit stage")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = liberty_functions(args.lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    # Find the register in all three by its name without the synthesis suffix
    names = {}
    for label, netlist in (("released synthesis", old), ("new synthesis", new), ("layout", routed)):
        found = netlist.find(args.register)
        if len(found) != 1:
            sys.exit(f"FAIL {len(found)} registers match {args.register} in the {label}: {found}")
        names[label] = found[0]
    print(f"Register {names['layout']}")

    def is_root(cell, master):
        return master not in functions or master.startswith(("DFF", "SDF", "DLL", "ICG")) \
            or not (SYNTH_GATE.fullmatch(cell) or re.match(r"(rebuffer|load_slew|remap|split|input|output|hold|"
                                                           r"fanout|wire|max_cap|max_length|clone)\d+$", cell))

    # Compare the cones of the two syntheses
    old_cone = mffc(old, names["released synthesis"], lambda cell: not is_root(cell, old.cells[cell]["master"]))
    new_cone = mffc(new, names["new synthesis"], lambda cell: not is_root(cell, new.cells[cell]["master"]))
    print(f"Cone of its next state: {len(old_cone)} gates in the released synthesis, {len(new_cone)} in the new one")
    old_logic = Logic(old, functions, is_root)
    new_logic = Logic(new, functions, is_root)
    routed_logic = Logic(routed, functions, is_root)
    old_d = old.cells[names["released synthesis"]]["pins"]["D"]
    new_d = new.cells[names["new synthesis"]]["pins"]["D"]
    keys = sorted(old_logic.support(old_d) | new_logic.support(new_d))
    print(f"Support: {', '.join(k.split(':', 1)[1] for k in keys)}")
    if old_logic.table(old_d, keys) == new_logic.table(new_d, keys):
        sys.exit("FAIL the new synthesis gives the register the same next state")

    # Nets of the layout near the register, by their function over the roots
    locations = read_locations(args.def_path)
    home = locations[names["layout"]]
    routed_cone = mffc(routed, names["layout"], lambda cell: not is_root(cell, routed.cells[cell]["master"]))

    def distance(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] not in locations:
            return 1e9
        x, y = locations[driver[0]]
        return abs(x - home[0]) + abs(y - home[1])

    def candidates(support):
        """Nets of the layout outside its cone whose roots all lie in the support"""
        found = []
        for net in routed.driver:
            driver = routed.driver[net][0]
            if driver in routed_cone:
                continue
            if routed_logic.support(net) <= support:
                found.append(net)
        return found

    root_nets = {}
    for net in routed.driver:
        key = routed_logic.root_key(net)
        if key:
            root_nets.setdefault(key, []).append(net)

    # Cover the new cone from its D pin back: an input whose function a near net
    # of the layout already gives is joined to it, and the rest is copied
    patch = {"register": names["layout"], "cells": [], "nets": [], "connections": [], "d_net": None}
    memo = {}
    counter = itertools.count(1)

    def cover(net, allow_existing=True):
        if net in memo:
            return memo[net]
        support = new_logic.support(net)
        if any(key.startswith("deep:") for key in support):
            sys.exit(f"FAIL the new cone reaches no root from {net}")
        support_keys = sorted(support)
        target = new_logic.table(net, support_keys)
        best = None
        if allow_existing:
            for candidate in candidates(support):
                if distance(candidate) > SEARCH_RADIUS and not new_logic.root_key(net):
                    continue
                candidate_table = routed_logic.table(candidate, support_keys)
                if candidate_table == target and (best is None or distance(candidate) < distance(best)):
                    best = candidate
        if best is not None:
            memo[net] = ("existing", best)
            return memo[net]
        key = new_logic.root_key(net)
        if key:
            sys.exit(f"FAIL no net of the layout carries {key}")
        cell_name, _ = new.driver[net]
        cell = new.cells[cell_name]
        index = next(counter)
        name = f"{args.prefix}_cell_{index}"
        out_net = f"{args.prefix}_net_{index}"
        out_pin = functions[cell["master"]][0]
        patch["cells"].append({"name": name, "master": cell["master"], "from": cell_name})
        patch["nets"].append(out_net)
        memo[net] = ("new", out_net)
        patch["connections"].append({"cell": name, "pin": out_pin, "net": out_net})
        for pin, input_net in sorted(cell["pins"].items()):
            if pin == out_pin:
                continue
            kind, target_net = cover(input_net)
            patch["connections"].append({"cell": name, "pin": pin, "net": target_net})
        return memo[net]

    kind, d_net = cover(new_d, allow_existing=False)
    patch["d_net"] = d_net

    # Gates of the layout's cone that the patch no longer uses
    used = {target for kind, target in memo.values() if kind == "existing"}
    patch["remove"] = sorted(cell for cell in routed_cone
                             if not any(pin_net in used for pin, pin_net in routed.cells[cell]["pins"].items()
                                        if pin == functions[routed.cells[cell]["master"]][0]))
    patch["removed_nets"] = sorted({routed.cells[cell]["pins"][functions[routed.cells[cell]["master"]][0]]
                                    for cell in patch["remove"]})
    patch["home"] = home

    # Prove the patched cone equal to the new synthesis over the roots
    def patched_value(net, assignment, memo_values):
        if net in memo_values:
            return memo_values[net]
        for connection in patch["connections"]:
            if connection["net"] == net and connection["pin"] == functions[
                    next(c for c in patch["cells"] if c["name"] == connection["cell"])["master"]][0]:
                cell = next(c for c in patch["cells"] if c["name"] == connection["cell"])
                inputs = {c["pin"]: patched_value(c["net"], assignment, memo_values)
                          for c in patch["connections"] if c["cell"] == cell["name"] and c["pin"] != connection["pin"]}
                if cell["master"] not in routed_logic.compiled:
                    routed_logic.compiled[cell["master"]] = compile_function(functions[cell["master"]][1])
                memo_values[net] = routed_logic.compiled[cell["master"]](inputs)
                return memo_values[net]
        memo_values[net] = routed_logic.value(net, assignment, {})
        return memo_values[net]

    new_keys = sorted(new_logic.support(new_d))
    for values in itertools.product((False, True), repeat=len(new_keys)):
        assignment = dict(zip(new_keys, values))
        if patched_value(d_net, assignment, {}) != new_logic.value(new_d, assignment, {}):
            sys.exit(f"FAIL the patched cone differs from the new synthesis at {assignment}")
    print(f"Patched cone equals the new synthesis on all {2 ** len(new_keys)} values of its {len(new_keys)} roots")

    print(f"Gates of the layout's cone: {len(routed_cone)}, removed: {len(patch['remove'])}, "
          f"added: {len(patch['cells'])}")
    for cell in patch["remove"]:
        print(f"  remove {cell} {routed.cells[cell]['master']}")
    for cell in patch["cells"]:
        print(f"  add {cell['name']} {cell['master']} (as {cell['from']} of the new synthesis)")
    for net, (kind, target) in sorted(memo.items()):
        if kind == "existing":
            print(f"  join {net} of the new synthesis to {target}, {distance(target):.1f} um from the register")
    with open(args.out, "w") as out:
        out.write(f"# Patch of the next-state cone of {names['layout']}\n")
        out.write("# Written by flow/eco/cone.py from the released and the new synthesis\n\n")
        out.write(f"set eco_register {{{names['layout']}}}\n")
        out.write(f"set eco_d_net {{{patch['d_net']}}}\n")
        out.write("set eco_remove {\n" + "".join(f"  {{{cell}}}\n" for cell in patch["remove"]) + "}\n")
        out.write("set eco_cells {\n" + "".join(f"  {{{cell['name']} {cell['master']}}}\n"
                                                   for cell in patch["cells"]) + "}\n")
        out.write("set eco_nets {\n" + "".join(f"  {{{net}}}\n" for net in patch["nets"]) + "}\n")
        out.write("set eco_connections {\n" + "".join(f"  {{{c['cell']} {c['pin']} {{{c['net']}}}}}\n"
                                                         for c in patch["connections"]) + "}\n")
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
