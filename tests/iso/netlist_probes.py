#!/usr/bin/env python3
# Bench probes of a top netlist

import argparse
import re
import sys

# One instance of a cell: its name and its pins
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CLAMP = re.compile(r"u_clamp([0-3])\.u_and_(\d+)$")
COPY = re.compile(r"u_iso([0-3])\.iso_q\$")
PENDING = re.compile(r"u_frame_timer\.pending_q\[([0-3])\]\$")
PIPELINE = re.compile(r"u_frame_timer\.(candidate_q\[([0-3])\]|pair_q\[([01])\]|largest_q)\[(\d+)\]\$")
FRAME_CYCLES = re.compile(r"u_frame_timer\.frame_cycles\[(\d+)\]\$")
SWEEP = re.compile(r"u_dealer\.sweep\$")
ACK_STAGE = re.compile(r"u_power\.u_ack_sync\.stage1\$")


class ProbeError(Exception):
    pass


def path(name, pin):
    # Hierarchical name of a pin, the instance escaped as the netlist spells it
    instance = name if not name.startswith("\\") else name + " "
    return f"dut.{instance}.{pin}"


def flop_output(name, pins):
    # A flop's true output, from Q or through QN
    if re.search(r"\.Q\s*\(", pins):
        return path(name, "Q")
    if re.search(r"\.QN\s*\(", pins):
        return "~" + path(name, "QN")
    raise ProbeError(f"{name} has neither Q nor QN")


def read(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ProbeError(f"{netlist}: no module {top}")
    end = text.find("endmodule", start.end())
    instances = {}
    for match in INSTANCE.finditer(text, start.end(), end):
        cell, name, pins = match.groups()
        instances[name.lstrip("\\")] = (cell, name, pins)
    return instances


def collect(instances, pattern, key):
    found = {}
    for bare, (cell, name, pins) in instances.items():
        match = pattern.match(bare)
        if match:
            index = key(match)
            if index in found:
                raise ProbeError(f"{bare} and {found[index][0].lstrip(chr(92))} take the same probe {index}")
            found[index] = (name, pins)
    return found


def pipeline_index(match):
    # Bits in the order of the RTL's probe: candidates 3 to 0, pairs 1 and 0, then largest
    register, candidate, pair, bit = match.groups()
    if candidate is not None:
        base = 48 + 16 * int(candidate)
    elif pair is not None:
        base = 16 + 16 * int(pair)
    else:
        base = 0
    return base + int(bit)


def main():
    parser = argparse.ArgumentParser(description="Write the bench's probes of the copies, clamps and frame timer")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="xsp_top")
    arguments = parser.parse_args()

    instances = read(arguments.netlist, arguments.top)
    clamps = collect(instances, CLAMP, lambda match: 72 * int(match.group(1)) + int(match.group(2)))
    copies = collect(instances, COPY, lambda match: int(match.group(1)))
    pending = collect(instances, PENDING, lambda match: int(match.group(1)))
    pipeline = collect(instances, PIPELINE, pipeline_index)
    frame_cycles = collect(instances, FRAME_CYCLES, lambda match: int(match.group(1)))
    sweep = collect(instances, SWEEP, lambda match: 0)
    stage = collect(instances, ACK_STAGE, lambda match: 0)

    # Every probe exactly once
    for label, found, size in (("clamp", clamps, 288), ("copy", copies, 4), ("pending", pending, 4),
                               ("pipeline", pipeline, 112), ("frame_cycles", frame_cycles, 16),
                               ("sweep", sweep, 1), ("acknowledge stage", stage, 1)):
        if sorted(found) != list(range(size)):
            raise ProbeError(f"{arguments.netlist}: {len(found)} {label} instances, expected {size}")

    lines = [f"// Probes of {arguments.netlist}",
             "  localparam int ACK_HOLD_EDGES = 2;",
             "  wire [3:0]   probe_copies;",
             "  wire [287:0] probe_clamp_a;",
             "  wire [287:0] probe_clamp_y;",
             "  wire [3:0]   probe_pending;",
             "  wire [111:0] probe_pipeline;",
             "  wire [15:0]  probe_frame_cycles;",
             "  wire         probe_sweep;",
             ""]
    for index in range(4):
        lines.append(f"  assign probe_copies[{index}] = {flop_output(*copies[index])};")
    for index in range(288):
        name = clamps[index][0]
        lines.append(f"  assign probe_clamp_a[{index}] = {path(name, 'A')};")
        lines.append(f"  assign probe_clamp_y[{index}] = {path(name, 'Y')};")
    for index in range(4):
        lines.append(f"  assign probe_pending[{index}] = {flop_output(*pending[index])};")
    for index in range(112):
        lines.append(f"  assign probe_pipeline[{index}] = {flop_output(*pipeline[index])};")
    for index in range(16):
        lines.append(f"  assign probe_frame_cycles[{index}] = {flop_output(*frame_cycles[index])};")
    lines.append(f"  assign probe_sweep = {flop_output(*sweep[0])};")

    # Hold the first synchronizer stage at 1 through its output pin
    name, pins = stage[0]
    if re.search(r"\.QN\s*\(", pins):
        held = f"{path(name, 'QN')} = 1'b0"
        pin = path(name, "QN")
    else:
        held = f"{path(name, 'Q')} = 1'b1"
        pin = path(name, "Q")
    lines += ["",
              "  task automatic hold_ack_stage();",
              f"    force {held};",
              "  endtask",
              "",
              "  task automatic release_ack_stage();",
              f"    release {pin};",
              "  endtask",
              ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"probes: 288 clamps, 4 copies, 136 frame timer flops, the sweep and the acknowledge stage of "
          f"{arguments.netlist} in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ProbeError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
