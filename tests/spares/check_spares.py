#!/usr/bin/env python3
# Spare cell clusters of a final layout

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

TIE_MASTER = "TIELOx1_ASAP7_75t_R"
TIE_OUTPUT = "L"
FLOP_CONTROL_PINS = ("SI", "SE", "CLK")
SPARE_NAME = re.compile(r"spare_(.+)_(\d+|tie)$")
SCAN_OUT_GATE = re.compile(r"scan_out_gate_\d+$")
SCAN_IN_PORT = re.compile(r"scan_in\[\d+\]$")
BUFFER_CELL = re.compile(r"(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
REPEATER_CELL = re.compile(f"{BUFFER_CELL.pattern}|{INVERTER_CELL.pattern}")
CLOCK_CELL = re.compile(r"(BUFx\w+|INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
NOT_COVERED = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

RECORD_HEADER = ["cluster", "clock", "instance", "master", "role", "x", "y", "orient"]
CLUSTER_HEADER = ["cluster", "clock", "x", "y", "unit"]
ROLES = ("tie", "gate", "flop")

# The record keeps the database's names of the orientations
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
LOCATION = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.directions = {}
        self.uses = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items()
                if direction == "INPUT" and self.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, direction in self.directions.items()
                if direction.startswith("OUTPUT") and self.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")]

    def is_scan_flop(self):
        return "SI" in self.directions and "SE" in self.directions and "CLK" in self.directions


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Master(words[1])
                    masters[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.directions[pin] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "USE" and pin is not None:
                    macro.uses[pin] = words[1]
    return masters


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}
        self.errors = []
        with open(path) as handle:
            self.read(handle)
        if self.units is None or not self.components or not self.nets:
            raise InputError(f"{path}: no units, components or nets")

    def read(self, handle):
        section = None
        statement = ""
        net = None
        header = None
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section == "NETS":
                if net is None:
                    if text.startswith("END NETS"):
                        section = None
                        continue
                    if not text.startswith("- "):
                        if text:
                            self.errors.append(f"{self.path}:{number}: unparsed line in NETS: {text[:60]}")
                        continue
                    words = text.split(None, 2)
                    net = words[1]
                    header = words[2] if len(words) > 2 else ""
                elif header is not None:
                    header += " " + text
                if header is not None:
                    cut = re.search(r"(^|\s)[+;]", header)
                    if cut is not None:
                        self.add_net(net, header[:cut.start()])
                        header = None
                if text.endswith(";"):
                    if header is not None:
                        self.add_net(net, header)
                    net = None
                    header = None
                continue
            if section in ("COMPONENTS", "PINS"):
                if text.startswith("END " + section):
                    section = None
                    continue
                statement += " " + text
                if text.endswith(";"):
                    if section == "COMPONENTS":
                        self.add_component(statement.strip(), number)
                    else:
                        self.add_port(statement.strip(), number)
                    statement = ""
                continue
            words = text.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                self.name = words[1]
            elif words[0] == "UNITS" and len(words) >= 4:
                self.units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]

    def add_component(self, text, number):
        match = COMPONENT.match(text)
        if match is None:
            self.errors.append(f"{self.path}:{number}: unparsed component: {text[:60]}")
            return
        name, master, rest = match.groups()
        location = LOCATION.search(rest)
        if location:
            status, x, y, orient = location.group(1), int(location.group(2)), int(location.group(3)), location.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        self.components[name] = (master, status, x, y, orient)

    def add_port(self, text, number):
        match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if match is None:
            self.errors.append(f"{self.path}:{number}: unparsed pin: {text[:60]}")
            return
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        self.ports[match.group(1)] = direction.group(1) if direction else None

    def add_net(self, net, text):
        pins = self.nets.setdefault(net, [])
        for instance, pin in CONNECTION.findall(text):
            pins.append((instance, pin))
            self.pin_nets[(instance, pin)] = net

    def um(self, value):
        return value / float(self.units)


class Checker:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.passed = 0
        self.failed = 0

    def report(self, good, message):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if good else 'FAIL'} {message}")

    def master_of(self, instance):
        if instance == "PIN":
            return None
        component = self.design.components.get(instance)
        return self.masters.get(component[0]) if component else None

    def is_driver(self, instance, pin):
        if instance == "PIN":
            return self.design.ports.get(pin) in ("INPUT", "INOUT")
        master = self.master_of(instance)
        return master is not None and master.directions.get(pin, "").startswith(("OUTPUT", "INOUT"))

    def describe(self, instance, pin):
        if instance == "PIN":
            return f"port {pin}"
        component = self.design.components.get(instance)
        return f"{instance} {pin} ({component[0] if component else 'not in the DEF'})"

    def trace_back(self, instance, pin, repeater):
        # Walk from a load back to its source through the repeaters that the pattern allows
        path = []
        seen = set()
        while True:
            net = self.design.pin_nets.get((instance, pin))
            if net is None:
                return None, path, f"{instance} {pin} is on no net"
            if net in seen:
                return None, path, f"the path loops at net {net}"
            seen.add(net)
            drivers = [load for load in self.design.nets[net] if self.is_driver(*load)]
            if len(drivers) != 1:
                named = ", ".join(self.describe(*driver) for driver in drivers) or "nothing"
                return None, path, f"net {net} is driven by {named}"
            driver = drivers[0]
            master = self.master_of(driver[0])
            if master is not None and repeater.match(master.name) and driver[1] == "Y":
                path.append(driver[0])
                instance, pin = driver[0], "A"
                continue
            return driver, path, None

    def trace_forward(self, instance, pin):
        # Find the loads of an output through buffers and inverters, each with the repeaters on its way
        ends = []
        start = self.design.pin_nets.get((instance, pin))
        if start is None:
            return ends
        queue = [(start, [])]
        seen = {start}
        while queue:
            net, path = queue.pop(0)
            for load in self.design.nets[net]:
                if load == (instance, pin) or (load[0] in path) or (load[0] != "PIN" and self.is_driver(*load)):
                    continue
                master = self.master_of(load[0])
                output = self.design.pin_nets.get((load[0], "Y"))
                if (master is not None and load[1] == "A" and output is not None
                        and REPEATER_CELL.match(master.name)):
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, path + [load[0]]))
                    continue
                ends.append((load, path))
        return ends


def through(path, kind):
    if not path:
        return ""
    if len(path) <= 3:
        return " through " + ", ".join(path)
    return f" through {len(path)} {kind} ({', '.join(path[:3])}, ...)"


def read_mix(path):
    mix = Counter()
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 2 or not words[1].isdigit() or int(words[1]) < 1:
                errors.append(f"{path}:{number}: unparsed mix line: {line.strip()}")
                continue
            mix[words[0]] += int(words[1])
    if not mix and not errors:
        errors.append(f"{path}: no spare in the mix")
    return mix, errors


def read_csv(path, header):
    rows = []
    errors = []
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != header:
        return rows, [f"{path}:1: header is not {','.join(header)}"]
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(header):
            errors.append(f"{path}:{number}: unparsed line, {len(header)} fields expected: {','.join(fields)}")
            continue
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        errors.append(f"{path}: no rows")
    return rows, errors


def read_record(folder):
    clusters = {}
    errors = []
    cluster_path = os.path.join(folder, "spare_clusters.csv")
    rows, row_errors = read_csv(cluster_path, CLUSTER_HEADER)
    errors += row_errors
    for number, row in rows:
        try:
            place = (float(row["x"]), float(row["y"]))
        except ValueError:
            errors.append(f"{cluster_path}:{number}: place is not a number: {row['x']},{row['y']}")
            continue
        if row["cluster"] in clusters:
            errors.append(f"{cluster_path}:{number}: cluster {row['cluster']} listed twice")
            continue
        clusters[row["cluster"]] = {"clock": row["clock"], "place": place, "unit": row["unit"], "spares": []}

    spares = {}
    record_path = os.path.join(folder, "spares.csv")
    rows, row_errors = read_csv(record_path, RECORD_HEADER)
    errors += row_errors
    for number, row in rows:
        name = row["instance"]
        problem = None
        if row["cluster"] not in clusters:
            problem = f"cluster {row['cluster']} is not in spare_clusters.csv"
        elif row["clock"] != clusters[row["cluster"]]["clock"]:
            problem = f"clock {row['clock']}, but spare_clusters.csv gives {clusters[row['cluster']]['clock']}"
        elif row["role"] not in ROLES:
            problem = f"role {row['role']} is none of {', '.join(ROLES)}"
        elif not re.fullmatch(r"-?\d+", row["x"]) or not re.fullmatch(r"-?\d+", row["y"]):
            problem = f"place {row['x']},{row['y']} is not in DEF units"
        elif row["orient"] not in DEF_ORIENT:
            problem = f"orientation {row['orient']} is unknown"
        elif name in spares:
            problem = "listed twice"
        if problem:
            errors.append(f"{record_path}:{number}: {name}: {problem}")
            continue
        spares[name] = {"cluster": row["cluster"], "master": row["master"], "role": row["role"],
                        "place": (int(row["x"]), int(row["y"])), "orient": DEF_ORIENT[row["orient"]]}
        clusters[row["cluster"]]["spares"].append(name)
    return clusters, spares, errors


def centre(design, masters, instance):
    master_name, status, x, y, orient = design.components[instance]
    master = masters[master_name]
    width = master.width * design.units
    height = master.height * design.units
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return design.um(x + width / 2), design.um(y + height / 2)


def check_cluster(checker, name, cluster, spares, mix, found, used):
    design = checker.design
    masters = checker.masters
    present = [spare for spare in cluster["spares"] if spare in design.components]
    free = [spare for spare in present if spare not in used]

    # Count the spares by master, in the record and in the DEF
    expected = mix + Counter({TIE_MASTER: 1})
    recorded = Counter(spares[spare]["master"] for spare in cluster["spares"])
    placed = Counter(design.components[spare][0] for spare in found)
    tie_name = f"spare_{name}_tie"
    problems = []
    for master in sorted(set(expected) | set(recorded)):
        if recorded[master] != expected[master]:
            problems.append(f"the record has {recorded[master]} {master}, the mix {expected[master]}")
    for spare in cluster["spares"]:
        if spare not in design.components:
            problems.append(f"{spare} ({spares[spare]['master']}) is missing from the DEF")
    for master in sorted(set(expected) | set(placed)):
        if placed[master] != expected[master]:
            problems.append(f"the DEF has {placed[master]} {master}, the mix {expected[master]}")
    if tie_name not in cluster["spares"] or spares[tie_name]["master"] != TIE_MASTER:
        problems.append(f"no tie cell {tie_name} ({TIE_MASTER}) in the record")
    for problem in problems:
        checker.report(False, f"{name} mix: {problem}")
    if not problems:
        checker.report(True, f"{name} mix: {sum(mix.values())} spares of {len(mix)} masters and the tie cell "
                             f"{tie_name}, as the mix")

    # Compare each spare with its record
    problems = []
    for spare in present:
        record = spares[spare]
        master, status, x, y, orient = design.components[spare]
        if master != record["master"]:
            problems.append(f"{spare} is a {master}, recorded as {record['master']}")
        if (x, y) != record["place"] or orient != record["orient"]:
            problems.append(f"{spare} is at ({x}, {y}) {orient}, recorded at "
                            f"({record['place'][0]}, {record['place'][1]}) {record['orient']}")
        if status != "FIXED":
            problems.append(f"{spare} is {status}, not FIXED")
    for problem in problems:
        checker.report(False, f"{name} place: {problem}")
    if not problems and present:
        checker.report(True, f"{name} place: {len(present)} cells FIXED at their recorded places")

    # Check that every input is on the cluster's own tie net
    tie_net = f"{tie_name}_net"
    problems = []
    inputs = 0
    if tie_net not in design.nets:
        problems.append(f"no net {tie_net}")
    else:
        drivers = [pin for pin in design.nets[tie_net] if checker.is_driver(*pin)]
        if drivers != [(tie_name, TIE_OUTPUT)]:
            named = ", ".join(checker.describe(*pin) for pin in drivers) or "nothing"
            problems.append(f"{tie_net} is driven by {named}, not by {tie_name} {TIE_OUTPUT}")
        members = set(cluster["spares"]) | set(found)
        for instance, pin in design.nets[tie_net]:
            if instance not in members:
                problems.append(f"{tie_net} also reaches {checker.describe(instance, pin)}")
    for spare in free:
        master = masters.get(design.components[spare][0])
        if master is None:
            continue
        for pin in master.inputs():
            if spares[spare]["role"] == "flop" and pin in FLOP_CONTROL_PINS:
                continue
            net = design.pin_nets.get((spare, pin))
            inputs += 1
            if net != tie_net:
                problems.append(f"{spare} {pin} is on {'net ' + net if net else 'no net'}, not on {tie_net}")
    for problem in problems:
        checker.report(False, f"{name} ties: {problem}")
    if not problems:
        checker.report(True, f"{name} ties: {inputs} inputs on {tie_net}, which {tie_name} {TIE_OUTPUT} drives alone")

    # Check that every output but the tie's and the flop's is open
    problems = []
    outputs = 0
    for spare in free:
        master = masters.get(design.components[spare][0])
        if master is None:
            continue
        for pin in master.outputs():
            if (spare == tie_name and pin == TIE_OUTPUT) or (spares[spare]["role"] == "flop" and pin == "QN"):
                continue
            outputs += 1
            net = design.pin_nets.get((spare, pin))
            others = [other for other in design.nets.get(net, []) if other != (spare, pin)]
            if others:
                problems.append(f"{spare} {pin} drives {', '.join(checker.describe(*other) for other in others[:3])}"
                                f"{' and more' if len(others) > 3 else ''} on net {net}")
    for problem in problems:
        checker.report(False, f"{name} outputs: {problem}")
    if not problems:
        checker.report(True, f"{name} outputs: {outputs} outputs open")

    # Check that each spare that an ECO used drives a load and has no open input
    for spare in present:
        if spare not in used:
            continue
        master = masters.get(design.components[spare][0])
        if master is None:
            continue
        problems = []
        loads = []
        for pin in master.outputs():
            net = design.pin_nets.get((spare, pin))
            others = [other for other in design.nets.get(net, []) if other != (spare, pin)]
            if not others:
                problems.append(f"{spare} {pin} drives nothing")
            loads += [f"{pin} on {net} to {len(others)} pins"]
        inputs = []
        for pin in master.inputs():
            net = design.pin_nets.get((spare, pin))
            if net is None:
                problems.append(f"{spare} {pin} is on no net")
            inputs.append(f"{pin} on {net}")
        for problem in problems:
            checker.report(False, f"{name} used: {problem}")
        if not problems:
            checker.report(True, f"{name} used: {spare} ({design.components[spare][0]}) {', '.join(inputs)}, "
                                 f"{', '.join(loads)}")

    # Trace each spare flop's chain links, scan enable and clock
    for spare in present:
        if spares[spare]["role"] != "flop":
            continue
        master = masters.get(design.components[spare][0])
        if master is None or not master.is_scan_flop():
            checker.report(False, f"{name} chain: {spare} is not a scan flop")
            continue
        problems = []
        driver, path, problem = checker.trace_back(spare, "SI", REPEATER_CELL)
        source = None
        if problem:
            problems.append(f"{spare} SI: {problem}")
        elif driver[0] == "PIN" and SCAN_IN_PORT.match(driver[1]):
            source = f"SI from port {driver[1]}{through(path, 'repeaters')}"
        elif (driver[0] != spare and checker.master_of(driver[0]) is not None
              and checker.master_of(driver[0]).is_scan_flop()):
            source = f"SI from {driver[0]} {driver[1]}{through(path, 'repeaters')}"
        else:
            problems.append(f"{spare} SI is driven by {checker.describe(*driver)}{through(path, 'repeaters')}, "
                            f"neither a scan flop nor a scan_in port")

        ends = checker.trace_forward(spare, "QN")
        links = [(load, path) for load, path in ends
                 if (load[1] == "SI" and load[0] != "PIN" and checker.master_of(load[0]) is not None
                     and checker.master_of(load[0]).is_scan_flop())
                 or (load[1] == "A" and SCAN_OUT_GATE.match(load[0]))]
        sink = None
        if len(links) != 1 or len(ends) != 1:
            named = ", ".join(checker.describe(*load) + through(path, "repeaters") for load, path in ends)
            problems.append(f"{spare} QN reaches {named or 'nothing'}, not exactly one scan flop SI or scan_out gate")
        else:
            (load, path), = links
            sink = f"QN to {load[0]} {load[1]}{through(path, 'repeaters')}"

        # Repair builds part of the scan_en tree from inverter pairs, which count as buffers
        driver, path, problem = checker.trace_back(spare, "SE", REPEATER_CELL)
        inverters = [stage for stage in path if INVERTER_CELL.match(checker.master_of(stage).name)]
        if problem:
            problems.append(f"{spare} SE: {problem}")
        elif driver != ("PIN", "scan_en"):
            problems.append(f"{spare} SE is driven by {checker.describe(*driver)}{through(path, 'repeaters')}, "
                            f"not by port scan_en")
        elif len(inverters) % 2:
            problems.append(f"{spare} SE is scan_en inverted{through(path, 'repeaters')}, "
                            f"{len(inverters)} of them inverters")
        for problem in problems:
            checker.report(False, f"{name} chain: {problem}")
        if not problems:
            kind = "buffers and inverter pairs" if inverters else "buffers"
            checker.report(True, f"{name} chain: {spare} {source}, {sink}, SE from scan_en{through(path, kind)}")

        clock = cluster["clock"]
        driver, path, problem = checker.trace_back(spare, "CLK", CLOCK_CELL)
        tree = through(path, "clock buffers and inverters")
        if problem:
            checker.report(False, f"{name} clock: {spare} CLK: {problem}")
        elif driver != ("PIN", clock):
            checker.report(False, f"{name} clock: {spare} CLK is driven by {checker.describe(*driver)}{tree}, "
                                  f"not by port {clock}")
        else:
            checker.report(True, f"{name} clock: {spare} CLK from {clock}{tree}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a final layout")
    parser.add_argument("def_file")
    parser.add_argument("record", help="folder with spares.csv and spare_clusters.csv")
    parser.add_argument("mix")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--radius", type=float, required=True, help="coverage radius in um")
    parser.add_argument("--used", help="file of the spares that an ECO used, one instance first on each line")
    arguments = parser.parse_args()

    # Read the kit, the mix and the record
    masters = read_lefs(arguments.lef_files)
    print(f"LEF: {len(masters)} masters in {len(arguments.lef_files)} files")
    mix, errors = read_mix(arguments.mix)
    clusters, spares, record_errors = read_record(arguments.record)
    errors += record_errors
    print(f"record: {len(spares)} spares in {len(clusters)} clusters in {arguments.record}, "
          f"mix: {sum(mix.values())} spares of {len(mix)} masters")

    # Read the layout
    design = Design(arguments.def_file)
    errors += design.errors
    print(f"{design.name}: {len(design.components)} components, {len(design.ports)} ports, "
          f"{len(design.nets)} nets in {arguments.def_file}")
    checker = Checker(design, masters)
    for error in errors:
        checker.report(False, f"input: {error}")
    unknown = sorted(master for master in {component[0] for component in design.components.values()}
                     if master not in masters or masters[master].width is None)
    if unknown:
        checker.report(False, f"input: {len(unknown)} masters of the DEF are in no LEF or have no size, "
                              f"such as {unknown[0]}")
    for master in sorted(set(mix) | {TIE_MASTER}):
        if master not in masters:
            checker.report(False, f"input: spare master {master} is in no LEF")
    if not clusters or not mix or unknown:
        print(f"{checker.passed} passed, {checker.failed} failed")
        return 1

    # Group the DEF's spares by the cluster in their names, and find those that the record lacks
    found = defaultdict(list)
    for instance in sorted(design.components):
        match = SPARE_NAME.match(instance)
        if match:
            found[match.group(1)].append(instance)
        if match and instance not in spares:
            checker.report(False, f"{match.group(1)} mix: {instance} ({design.components[instance][0]}) "
                                  f"is in the DEF but not in the record")
    for name in sorted(set(found) - set(clusters)):
        checker.report(False, f"{name} mix: {len(found[name])} spares of a cluster that the record lacks")

    # Read the spares that an ECO used, each of which must be in the record
    used = set()
    if arguments.used:
        with open(arguments.used) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] not in spares:
                    checker.report(False, f"used: {arguments.used}:{number}: {words[0]} is not a recorded spare")
                elif spares[words[0]]["role"] == "tie":
                    checker.report(False, f"used: {arguments.used}:{number}: {words[0]} is a cluster's tie cell")
                else:
                    used.add(words[0])
        if not used:
            checker.report(False, f"used: no spare in {arguments.used}")
        print(f"used: {len(used)} spares taken by an ECO, from {arguments.used}")

    # Check each cluster
    for name, cluster in clusters.items():
        check_cluster(checker, name, cluster, spares, mix, found[name], used)

    # Find each cluster's centre from its cells
    centres = {}
    for name, cluster in clusters.items():
        points = [centre(design, masters, spare) for spare in cluster["spares"]
                  if spare in design.components and design.components[spare][2] is not None]
        if points:
            centres[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        else:
            checker.report(False, f"{name} coverage: no placed cell, so no centre")

    # Measure from every placed standard cell to its nearest cluster
    worst = None
    covered = 0
    outside = 0
    unplaced = []
    points = list(centres.items())
    for instance, (master_name, status, x, y, orient) in design.components.items():
        master = masters[master_name]
        if not master.kind.startswith("CORE") or master.kind in NOT_COVERED or PHYSICAL_ONLY.match(master_name):
            continue
        if x is None:
            unplaced.append(instance)
            continue
        cell_x, cell_y = centre(design, masters, instance)
        distance, nearest = min((math.hypot(cell_x - centre_x, cell_y - centre_y), name)
                                for name, (centre_x, centre_y) in points)
        covered += 1
        if distance > arguments.radius:
            outside += 1
        if worst is None or distance > worst[0]:
            worst = (distance, instance, master_name, nearest, cell_x, cell_y)
    spare_count = sum(len(cells) for cells in found.values())
    if covered:
        print(f"spares: {spare_count} of {covered + len(unplaced)} standard cells, "
              f"{100.0 * spare_count / (covered + len(unplaced)):.2f}%")
    if unplaced:
        checker.report(False, f"coverage: {len(unplaced)} standard cells are not placed, such as {unplaced[0]}")
    if worst is None:
        checker.report(False, "coverage: no placed standard cell")
    else:
        distance, instance, master_name, nearest, cell_x, cell_y = worst
        checker.report(outside == 0, f"coverage: {covered - outside} of {covered} cells within {arguments.radius:g} um "
                                     f"of a cluster centre, the worst {instance} ({master_name}) at "
                                     f"({cell_x:.2f}, {cell_y:.2f}) is {distance:.2f} um from {nearest}")

    # List the clusters
    columns = list(mix) + [TIE_MASTER]
    short = [re.sub(r"_ASAP7_75t_\w+$", "", master) for master in columns]
    width = max(len(name) for name in clusters) + 2
    print()
    print(f"{'cluster':<{width}}{'clock':<10}{'centre (um)':<18}" + " ".join(f"{label:>7}" for label in short))
    for name, cluster in clusters.items():
        placed = Counter(design.components[spare][0] for spare in found[name])
        place = f"{centres[name][0]:.1f}, {centres[name][1]:.1f}" if name in centres else "-"
        print(f"{name:<{width}}{cluster['clock']:<10}{place:<18}"
              + " ".join(f"{placed[master]:>7}" for master in columns))
    print()

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL input: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
