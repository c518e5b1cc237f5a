#!/usr/bin/env python3
# Bench probes of a top netlist

import argparse
import re
import sys

# One instance of a cell: its name and its pins
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SLICE = re.compile(r"u_slice\d+$")
CLAMP = re.compile(r"u_clamp(\d+)\.u_and_(\d+)$")
COPY = re.compile(r"u_iso(\d+)\.iso_q\$")
PENDING = re.compile(r"u_frame_timer\.pending_q\[(\d+)\]\$")
PIPELINE = re.compile(r"u_frame_timer\.(candidate_q\[(\d+)\]|pair_q\[([01])\]|largest_q)\[(\d+)\]\$")
CLAMPS_PER_SLICE = 72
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
    # Without a name, the first module
    name = re.escape(top) if top else r"\w+"
    start = re.search(rf"^\s*module\s+{name}\b", text, re.M)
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
    # Bits in the order of the RTL's probe: candidates from the last slice's to 0, pairs 1 and 0,
    # then largest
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
    parser.add_argument("--top", default="")
    arguments = parser.parse_args()

    instances = read(arguments.netlist, arguments.top)
    slices = sum(1 for name in instances if SLICE.match(name))
    clamp_count = CLAMPS_PER_SLICE * slices
    pipeline_bits = 16 * slices + 48
    clamps = collect(instances, CLAMP, lambda match: CLAMPS_PER_SLICE * int(match.group(1)) + int(match.group(2)))
    copies = collect(instances, COPY, lambda match: int(match.group(1)))
    pending = collect(instances, PENDING, lambda match: int(match.group(1)))
    pipeline = collect(instances, PIPELINE, pipeline_index)
    frame_cycles = collect(instances, FRAME_CYCLES, lambda match: int(match.group(1)))
    sweep = collect(instances, SWEEP, lambda match: 0)
    stage = collect(instances, ACK_STAGE, lambda match: 0)

    # Every probe exactly once
    if not slices:
        raise ProbeError(f"{arguments.netlist}: no slice instance u_slice<n>")
    for label, found, size in (("clamp", clamps, clamp_count), ("copy", copies, slices), ("pending", pending, slices),
                               ("pipeline", pipeline, pipeline_bits), ("frame_cycles", frame_cycles, 16),
                               ("sweep", sweep, 1), ("acknowledge stage", stage, 1)):
        if sorted(found) != list(range(size)):
            raise ProbeError(f"{arguments.netlist}: {len(found)} {label} instances, expected {size}")

    lines = [f"// Probes of {arguments.netlist}",
             "  localparam int ACK_HOLD_EDGES = 2;",
             f"  wire {f'[{slices - 1}:0]':<8}probe_copies;",
             f"  wire {f'[{clamp_count - 1}:0]':<8}probe_clamp_a;",
             f"  wire {f'[{clamp_count - 1}:0]':<8}probe_clamp_y;",
             f"  wire {f'[{slices - 1}:0]':<8}probe_pending;",
             f"  wire {f'[{pipeline_bits - 1}:0]':<8}probe_pipeline;",
             "  wire [15:0]  probe_frame_cycles;",
             "  wire         probe_sweep;",
             ""]
    for index in range(slices):
        lines.append(f"  assign probe_copies[{index}] = {flop_output(*copies[index])};")
    for index in range(clamp_count):
        name = clamps[index][0]
        lines.append(f"  assign probe_clamp_a[{index}] = {path(name, 'A')};")
        lines.append(f"  assign probe_clamp_y[{index}] = {path(name, 'Y')};")
    for index in range(slices):
        lines.append(f"  assign probe_pending[{index}] = {flop_output(*pending[index])};")
    for index in range(pipeline_bits):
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
    print(f"probes: {clamp_count} clamps, {slices} copies, {slices + pipeline_bits + 16} frame timer flops, the sweep "
          f"and the acknowledge stage of {arguments.netlist} in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ProbeError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
