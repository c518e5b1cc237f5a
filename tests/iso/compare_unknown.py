#!/usr/bin/env python3
# Unknowns at the top's cell inputs while the slices are off

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

# Keep the imported scripts' folders free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "handoff"))
import check_clamps  # noqa: E402

UNKNOWN = frozenset("xXzZ")


class DumpError(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro is not None and len(words) > 1:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path, slice_lef, lefs, top):
    macro, outputs, lef_pins = check_clamps.read_lef_outputs(slice_lef)
    with open(path) as handle:
        module = check_clamps.Module(check_clamps.tokenize(handle.read()), top)
    module.connect({(macro, bus): bits for bus, bits in check_clamps.bus_bits(lef_pins).items()})
    directions = read_lef_directions(lefs + [slice_lef])
    return module, macro, outputs, directions


def input_loads(module, directions):
    loads = defaultdict(list)
    missing = set()
    for net, pins in module.connections.items():
        for instance, pin in pins:
            if instance in ("port", "assign"):
                continue
            cell = module.instances[instance][0]
            direction = directions.get((cell, re.sub(r"\[\d+\]$", "", pin)))
            if direction is None:
                missing.add(f"{cell} {pin}")
            elif direction == "INPUT":
                loads[net].append((instance, pin))
    if missing:
        raise DumpError(f"no direction in the LEFs for {len(missing)} pins, such as {sorted(missing)[0]}")
    return loads


def drivers(module, directions):
    # Instance that drives each net
    driven = {}
    for net, pins in module.connections.items():
        for instance, pin in pins:
            if instance in ("port", "assign"):
                continue
            cell = module.instances[instance][0]
            if directions.get((cell, re.sub(r"\[\d+\]$", "", pin))) == "OUTPUT":
                driven[net] = instance
    return driven


def origin(module, driven, pin_nets, slice_nets, net):
    # Slice output that a net carries through buffers and inverters, with the repeaters passed
    path = []
    while net not in slice_nets:
        instance = driven.get(net)
        if instance is None or not check_clamps.is_repeater(module.instances[instance][0]) or len(path) > 64:
            return None, path
        path.insert(0, instance)
        net = pin_nets.get((instance, "A"))
    return slice_nets[net], path


def slice_output_nets(module, macro, outputs):
    # Net of each slice output, found by its connection to the slice instance's pin
    nets = {}
    for name, (cell, pins) in module.instances.items():
        if cell != macro:
            continue
        for net, loads in module.connections.items():
            for instance, pin in loads:
                if instance == name and pin in outputs:
                    nets[net] = (name, pin)
    return nets


# Value changes of the nets of one scope of a VCD, bit by bit
class Dump:
    def __init__(self, path, scope):
        self.path = path
        self.handle = open(path)
        self.bits = defaultdict(list)
        self.names = set()
        self.read_header(scope)

    def read_header(self, scope):
        # Times are read as picoseconds, the testbench's precision
        path = []
        timescale = None
        for line in self.handle:
            words = line.split()
            if not words:
                continue
            if timescale == []:
                timescale = words
            if words[0] == "$timescale":
                timescale = words[1:] or []
            elif words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and path and path[-1] == scope:
                width = int(words[2])
                code = words[3]
                name = words[4].lstrip("\\")
                if len(words) > 6 and words[5].startswith("["):
                    high, low = (int(part) for part in words[5].strip("[]").split(":"))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                elif width == 1:
                    bits = [name]
                else:
                    raise DumpError(f"{self.path}: variable {name} of {width} bits without a range")
                self.bits[code].append(bits)
                self.names.update(bits)
            elif words[0] == "$enddefinitions":
                if not timescale or "".join(word for word in timescale if word != "$end") != "1ps":
                    raise DumpError(f"{self.path}: timescale {' '.join(timescale or ['none'])}, not 1 ps")
                return
        raise DumpError(f"{self.path}: no end of definitions")

    def blocks(self):
        # Yield (time, kind, changes): kind is the section ($dumpvars, $dumpoff, $dumpon) or
        # "changes", and changes a list of (bit name, value character)
        time = None
        kind = "changes"
        changes = []
        for line in self.handle:
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                if changes or kind != "changes":
                    yield time, kind, changes
                time = int(line[1:])
                kind = "changes"
                changes = []
            elif first == "$":
                word = line.split()[0]
                if word in ("$dumpvars", "$dumpoff", "$dumpon", "$dumpall"):
                    if changes:
                        yield time, kind, changes
                    kind = word
                    changes = []
                elif word == "$end":
                    yield time, kind, changes
                    kind = "changes"
                    changes = []
            elif first in "bB":
                value, code = line[1:].split()
                for bits in self.bits.get(code, ()):
                    padded = value.rjust(len(bits), value[0] if value[0] in "xXzZ" else "0")
                    changes.extend(zip(bits, padded[-len(bits):]))
            elif first in "rR":
                continue
            else:
                for bits in self.bits.get(line[1:], ()):
                    changes.append((bits[0], first))
        if changes or kind != "changes":
            yield time, kind, changes
        self.handle.close()


def timed_groups(dump):
    # Group a dump's blocks by time
    group = []
    group_time = None
    for time, kind, changes in dump.blocks():
        if time is None:
            raise DumpError(f"{dump.path}: a value change before the first time")
        if group and time != group_time:
            yield group_time, group
            group = []
        group_time = time
        group.append((kind, changes))
    if group:
        yield group_time, group


# Values of one dump as its groups are applied
class Run:
    def __init__(self, dump, clock, marker):
        self.dump = dump
        self.groups = timed_groups(dump)
        self.next = next(self.groups, None)
        self.unknown = set()
        self.clock = clock
        self.marker = marker
        self.clock_value = "x"
        self.marker_value = "x"
        self.dumping = False

    def take(self, time):
        if self.next is None or self.next[0] != time:
            return []
        group = self.next[1]
        self.next = next(self.groups, None)
        return group

    def edge(self, group):
        # A clock edge is a known-to-known change outside the dump's own sections
        for kind, changes in group:
            if kind != "changes":
                continue
            for name, value in changes:
                if name == self.clock and value in "01" and self.clock_value in "01" and value != self.clock_value:
                    return value
        return None

    def apply(self, group, changed):
        # Only $dumpon opens a span, so the values that $dumpvars writes at the start are no span
        for kind, changes in group:
            if kind == "$dumpoff":
                self.dumping = False
            elif kind == "$dumpon":
                self.dumping = True
            for name, value in changes:
                if value in UNKNOWN:
                    self.unknown.add(name)
                else:
                    self.unknown.discard(name)
                if name == self.clock:
                    self.clock_value = value
                elif name == self.marker:
                    self.marker_value = value
                changed.add(name)


# Step the runs' dumps together. tracked(net) names the state of a net, from the runs' values,
# and the spells of each watched net in each state are returned with the sample points and spans.
def walk(runs, watched, tracked, clock):
    samples = []
    spans = []
    intervals = defaultdict(lambda: defaultdict(list))
    current = {}
    while any(run.next is not None for run in runs):
        time = min(run.next[0] for run in runs if run.next is not None)
        groups = [run.take(time) for run in runs]

        # Sample the values held before this time's changes
        edges = [run.edge(group) for run, group in zip(runs, groups)]
        if all(run.dumping for run in runs) and edges[0] is not None:
            if any(edge != edges[0] for edge in edges):
                raise DumpError(f"the runs' {clock} edges differ at {time / 1000.0:.3f} ns")
            samples.append((time, edges[0]))
        elif any(edge is not None and run.dumping for edge, run in zip(edges, runs)):
            raise DumpError(f"the runs' dumps differ at {time / 1000.0:.3f} ns")

        # Apply the changes and follow the watched nets
        was_dumping = [run.dumping for run in runs]
        changed = set()
        for run, group in zip(runs, groups):
            run.apply(group, changed)
        dumping = [run.dumping for run in runs]
        if len(set(dumping)) > 1:
            raise DumpError(f"one run's dump is on and another's off at {time / 1000.0:.3f} ns")
        if dumping[0] and not was_dumping[0]:
            spans.append([time, None])
        elif was_dumping[0] and not dumping[0]:
            spans[-1][1] = time
        for name in changed & watched:
            state = tracked(name)
            previous = current.get(name)
            if state == previous:
                continue
            if previous is not None:
                intervals[previous][name][-1][1] = time
            if state is not None:
                intervals[state][name].append([time, None])
            current[name] = state
    if spans and spans[-1][1] is None:
        spans[-1][1] = samples[-1][0] if samples else spans[-1][0]
    return samples, spans, intervals


def count_samples(sample_times, spells):
    # Sample points inside membership spells: a spell that begins at t holds for samples after t,
    # up to and including the sample at its end time
    count = 0
    first = None
    for start, stop in spells:
        low = bisect.bisect_right(sample_times, start)
        high = len(sample_times) if stop is None else bisect.bisect_right(sample_times, stop)
        if high > low:
            count += high - low
            if first is None:
                first = sample_times[low]
    return count, first


def nanoseconds(time):
    return f"{time / 1000.0:.3f} ns"


def main():
    parser = argparse.ArgumentParser(description="Compare unknowns at the top's cell inputs between two runs")
    parser.add_argument("netlist")
    parser.add_argument("slice_lef")
    parser.add_argument("unknown_dump", help="dump of the run with the slice outputs unknown")
    parser.add_argument("zero_dump", help="dump of the run with the slice outputs at 0")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--show", type=int, default=0, help="print at most this many FAIL lines (0: all)")
    arguments = parser.parse_args()

    # Netlist, pin directions and the slice outputs
    module, macro, outputs, directions = read_netlist(arguments.netlist, arguments.slice_lef, arguments.lef,
                                                      arguments.top)
    loads = input_loads(module, directions)
    slice_nets = slice_output_nets(module, macro, outputs)
    pin_count = sum(len(pins) for pins in loads.values())
    print(f"{module.name}: {len(module.instances)} instances, {pin_count} cell input pins on {len(loads)} nets")
    print(f"{macro}: {len(slice_nets)} output nets found at the pins of its instances")

    # Dumps of both runs
    dumps = [Dump(arguments.unknown_dump, arguments.scope), Dump(arguments.zero_dump, arguments.scope)]
    if dumps[0].names != dumps[1].names:
        raise DumpError("the two dumps hold different nets")
    for name in (arguments.clock, "pwr_ack"):
        if name not in dumps[0].names:
            raise DumpError(f"no {name} in {arguments.unknown_dump}")
    absent = [net for net in loads if net not in dumps[0].names]
    if absent:
        raise DumpError(f"{len(absent)} nets with cell inputs are not in the dump, such as {absent[0]}")
    print(f"dumps: {len(dumps[0].names)} nets of {arguments.scope} in {arguments.unknown_dump} and {arguments.zero_dump}")

    # Walk both dumps. A net is "only" while unknown in the first run alone, "both" while unknown in
    # both, and pwr_ack is followed to prove that the spans are off spans.
    runs = [Run(dump, arguments.clock, "pwr_ack") for dump in dumps]
    watched = set(loads) | set(slice_nets) | {"pwr_ack"}

    def tracked(name):
        if name == "pwr_ack":
            return "ack_high" if runs[0].marker_value == "1" or runs[1].marker_value == "1" else None
        first = name in runs[0].unknown
        second = name in runs[1].unknown
        if first and not second:
            return "only"
        if first and second:
            return "both"
        if second:
            return "zero_only"
        return None

    samples, spans, intervals = walk(runs, watched, tracked, arguments.clock)
    sample_times = [time for time, edge in samples]
    if not samples:
        raise DumpError("no sample point: the dumps hold no off span with clk_core running")

    failures = 0
    for index, (start, stop) in enumerate(spans, 1):
        inside = [time for time in sample_times if start < time <= stop]
        print(f"off span {index}: {nanoseconds(start)} to {nanoseconds(stop)}, {len(inside)} sample points")
    print(f"sample points: the values held just before each rising and falling edge of {arguments.clock} "
          f"inside the spans, {len(samples)} in all")
    high, _ = count_samples(sample_times, intervals["ack_high"].get("pwr_ack", []))
    if high:
        failures += 1
        print(f"FAIL pwr_ack is high at {high} sample points of the spans")

    # The slice outputs must be unknown in the first run and known in the second throughout
    short = 0
    for net, (instance, pin) in sorted(slice_nets.items(), key=lambda item: check_clamps.natural_key(item[1][0] + " " + item[1][1])):
        count, _ = count_samples(sample_times, intervals["only"].get(net, []))
        if count != len(samples):
            short += 1
            failures += 1
            if short <= 10:
                print(f"FAIL {instance} {pin}: net {check_clamps.display(net)} unknown in the first run and known "
                      f"in the second at {count} of {len(samples)} sample points")
    if short > 10:
        print(f"FAIL {short - 10} more slice outputs not forced through the spans")

    # Every input pin unknown in the first run alone, except a clamp's data pin on its slice's output
    offending = []
    expected = 0
    for net, spells in intervals["only"].items():
        count, first = count_samples(sample_times, spells)
        if not count or net not in loads:
            continue
        for instance, pin in loads[net]:
            clamp = check_clamps.CLAMP_NAME.match(instance)
            owner = slice_nets.get(net)
            if clamp and pin == "A" and owner and owner[0] == f"u_slice{clamp.group(1)}":
                expected += 1
                continue
            offending.append((instance, pin, net, count, first))
    # List them by the slice output that they carry, each output's buffers first, then the rest
    driven = drivers(module, directions)
    pin_nets = check_clamps.driven_pins(module)
    listed = []
    for instance, pin, net, count, first in offending:
        source, path = origin(module, driven, pin_nets, slice_nets, net)
        if source is None:
            key = (1, [], [], 0, check_clamps.natural_key(instance), pin)
            carried = ""
        else:
            key = (0, check_clamps.natural_key(source[0]), check_clamps.natural_key(source[1]), len(path),
                   check_clamps.natural_key(instance), pin)
            carried = f", which carries {source[0]} {source[1]}"
            if path:
                carried += " through " + ", ".join(check_clamps.display(name) for name in path)
        listed.append((key, instance, pin, net, count, first, carried))
    listed.sort()
    for shown, (key, instance, pin, net, count, first, carried) in enumerate(listed):
        if arguments.show and shown >= arguments.show:
            print(f"FAIL {len(listed) - shown} more input pins")
            break
        cell = module.instances[instance][0]
        print(f"FAIL {check_clamps.display(instance)} {pin} ({cell}): net {check_clamps.display(net)}{carried}, "
              f"unknown at {count} of {len(samples)} sample points with the slice outputs unknown and known with "
              f"them at 0, first at {nanoseconds(first)}")

    both = 0
    for net, spells in intervals["both"].items():
        if net in loads and count_samples(sample_times, spells)[0]:
            both += len(loads[net])
    reverse = 0
    for net, spells in intervals["zero_only"].items():
        if net in loads and count_samples(sample_times, spells)[0]:
            reverse += len(loads[net])

    print(f"{expected} clamp data pins unknown with the slice outputs unknown and known with them at 0, as expected")
    print(f"{both} input pins unknown at some sample point in both runs, such as those of data registers without "
          f"a reset and of RAM read data without chip enable, not counted")
    if reverse:
        print(f"{reverse} input pins unknown at some sample point with the slice outputs at 0 and known with them "
              f"unknown, not counted")
    print(f"{len(offending)} input pins unknown only with the slice outputs unknown")
    failures += len(offending)
    print(f"{pin_count - len(offending)} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DumpError, check_clamps.NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
