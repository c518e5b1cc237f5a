#!/usr/bin/env python3
# Miter of a level against its mutant

import argparse
import fnmatch
import json
import re
import sys

RAM_PORTS = {"clk", "ce", "we", "addr", "wdata", "rdata"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the miter of two everted copies of a level")
    parser.add_argument("ports", help="yosys JSON of the original copy, module gold")
    parser.add_argument("output", help="miter module to write")
    parser.add_argument("--clock", required=True, help="clock that rises every second step")
    parser.add_argument("--slow-clock", metavar="NAME:LOW:HIGH",
                        help="second clock, each phase LOW to HIGH steps (half periods of --clock) long")
    parser.add_argument("--free-clock", metavar="NAME", help="second clock with no assumption")
    parser.add_argument("--hold", action="append", default=[], metavar="PIN=VALUE",
                        help="pin held at a value")
    parser.add_argument("--reset", action="append", default=[], metavar="PIN:LEVEL:CYCLES:CLOCK",
                        help="reset pin held for at least CYCLES rising edges of CLOCK once asserted")
    parser.add_argument("--tracked", action="append", default=[], metavar="PATTERN",
                        help="RAM cells whose writes may differ, checked at one symbolic word")
    parser.add_argument("--lemmas", help="assertions to add inside the miter, proved with the rest")
    return parser.parse_args()


def local(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def port_ref(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else name


def declare(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def main():
    args = parse_arguments()
    with open(args.ports) as handle:
        module = json.load(handle)["modules"]["gold"]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}

    held = {}
    for entry in args.hold:
        pin, value = entry.split("=")
        held[pin] = value
    resets = []
    for entry in args.reset:
        pin, level, cycles, clock = entry.split(":")
        resets.append((pin, int(level), int(cycles), clock))
    slow = None
    if args.slow_clock:
        name, low, high = args.slow_clock.split(":")
        slow = (name, int(low), int(high))
    clocks = {args.clock}
    if slow:
        clocks.add(slow[0])
    if args.free_clock:
        clocks.add(args.free_clock)

    # Sort the ports into pins, everted cells and RAMs
    cells = {}
    for name in ports:
        if "." in name:
            cell, pin = name.rsplit(".", 1)
            cells.setdefault(cell, {})[pin] = name
    rams = {cell: pins for cell, pins in cells.items() if set(pins) == RAM_PORTS}
    tracked = {cell for cell in rams if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.tracked)}
    for pattern in args.tracked:
        if not any(fnmatch.fnmatchcase(cell, pattern) for cell in rams):
            sys.exit(f"no RAM cell matches {pattern}")
    for pin in list(held) + [reset[0] for reset in resets] + list(clocks):
        if pin not in ports or ports[pin][0] != "input":
            sys.exit(f"{pin} is not an input of the level")
    ram_ports = {name for pins in rams.values() for name in pins.values()}

    inputs = []
    lines = []

    # Clocks
    lines += ["  // Clocks", f"  reg {local(args.clock)} = 1'b0;",
              f"  always @($global_clock) {local(args.clock)} <= !{local(args.clock)};"]
    if slow:
        name, low, high = slow
        inputs.append((1, f"{local(name)}_early"))
        width = max(high, 1).bit_length() + 1
        lines += [f"  reg {local(name)} = 1'b0;", f"  reg [{width - 1}:0] {local(name)}_steps = 0;",
                  f"  wire {local(name)}_turn = ({local(name)}_steps >= {high - 1}) | "
                  f"(({local(name)}_steps >= {low - 1}) & {local(name)}_early);",
                  "  always @($global_clock) begin",
                  f"    {local(name)} <= {local(name)} ^ {local(name)}_turn;",
                  f"    {local(name)}_steps <= {local(name)}_turn ? 0 : {local(name)}_steps + 1;",
                  "  end"]
    if args.free_clock:
        inputs.append((1, local(args.free_clock)))
    lines.append("")

    # Shared inputs: pins and everted outputs other than RAM read data
    lines.append("  // Inputs shared by both copies")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in clocks or name in ram_ports:
            continue
        if name in held:
            lines.append(f"  wire {declare(width)}{local(name)} = {held[name]};")
        elif any(reset[0] == name for reset in resets):
            lines.append(f"  reg {declare(width)}{local(name)};")
        else:
            inputs.append((width, local(name)))
    lines.append("")

    # Resets: asserted at the start, then free, but once asserted held for a minimum length
    for pin, level, cycles, clock in resets:
        name = local(pin)
        inputs.append((1, f"{name}_free"))
        lines += [f"  // {pin} held for {cycles} rising edges of {clock} once asserted",
                  f"  reg {name}_before = 1'b{level};",
                  f"  reg [7:0] {name}_edges = 0;",
                  f"  reg {local(clock)}_before_{name} = 1'b0;",
                  f"  wire {name}_edge = {local(clock)} & !{local(clock)}_before_{name};",
                  "  always @* begin",
                  f"    {name} = {name}_free;",
                  f"    if ({name}_before == 1'b{level} && {name}_edges < {cycles})",
                  f"      {name} = 1'b{level};",
                  "  end",
                  "  always @($global_clock) begin",
                  f"    {local(clock)}_before_{name} <= {local(clock)};",
                  f"    {name}_before <= {name};",
                  f"    if ({name} != 1'b{level})",
                  f"      {name}_edges <= 0;",
                  f"    else if ({name}_edge && {name}_edges != 8'd255)",
                  f"      {name}_edges <= {name}_edges + 1;",
                  "  end", ""]

    # Copies
    for copy in ("gold", "gate"):
        connections = []
        for name, (direction, width) in sorted(ports.items()):
            if direction == "output" or name in ram_ports:
                connections.append(f"    .{port_ref(name)}({copy}_{local(name)})")
            else:
                connections.append(f"    .{port_ref(name)}({local(name)})")
        lines.append(f"  // The {'original' if copy == 'gold' else 'mutant'}")
        for name, (direction, width) in sorted(ports.items()):
            if direction == "output" or name in ram_ports:
                kind = "reg" if name in ram_ports and direction == "input" else "wire"
                lines.append(f"  {kind} {declare(width)}{copy}_{local(name)};")
        lines.append(f"  {copy} u_{copy} (")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    # Outputs and everted inputs compared in every step
    lines.append("  // Every output and every input of a cut unit alike")
    lines.append("  always @* begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output" and name not in ram_ports:
            lines.append(f"    same_{local(name)}: assert (gold_{local(name)} == gate_{local(name)});")
    lines += ["  end", ""]

    # RAMs. Both copies take the same read data. In a cycle without a read the
    # RAM model's data is unknown, so one unknown serves both, and a read returns
    # the same word in both unless the copies wrote it differently, which the
    # tracked RAMs check at one symbolic word.
    for cell, pins in sorted(rams.items()):
        width = ports[pins["rdata"]][1]
        depth_bits = ports[pins["addr"]][1]
        g = {pin: f"gold_{local(name)}" for pin, name in pins.items()}
        t = {pin: f"gate_{local(name)}" for pin, name in pins.items()}
        tag = local(cell)
        inputs.append((width, f"{tag}_data"))
        if cell not in tracked:
            lines += [f"  // {cell}: same pins, so the same read data",
                      "  always @* begin"]
            for pin in ("clk", "ce", "we", "addr", "wdata"):
                lines.append(f"    same_{tag}_{pin}: assert ({g[pin]} == {t[pin]});")
            lines += ["  end",
                      "  always @* begin",
                      f"    {g['rdata']} = {tag}_data;",
                      f"    {t['rdata']} = {tag}_data;",
                      "  end", ""]
            continue
        lines += [f"  // {cell}: writes may differ, reads must not, and no word read may differ",
                  f"  (* anyconst *) reg [{depth_bits - 1}:0] {tag}_word;",
                  f"  reg {tag}_differs = 1'b0;",
                  f"  wire {tag}_gold_read = {g['ce']} & !{g['we']};",
                  f"  wire {tag}_gate_read = {t['ce']} & !{t['we']};",
                  f"  wire {tag}_gold_write = {g['ce']} & {g['we']} & ({g['addr']} == {tag}_word);",
                  f"  wire {tag}_gate_write = {t['ce']} & {t['we']} & ({t['addr']} == {tag}_word);",
                  "  always @* begin",
                  f"    same_{tag}_clk: assert ({g['clk']} == {t['clk']});",
                  f"    same_{tag}_read: assert ({tag}_gold_read == {tag}_gate_read);",
                  f"    same_{tag}_read_word: assert (!{tag}_gold_read || {g['addr']} == {t['addr']});",
                  f"    clean_{tag}_read: assert (!({tag}_gold_read && {g['addr']} == {tag}_word && {tag}_differs));",
                  f"    {g['rdata']} = {tag}_data;",
                  f"    {t['rdata']} = {tag}_data;",
                  "  end",
                  f"  always @(posedge {g['clk']})",
                  f"    if ({tag}_gold_write | {tag}_gate_write)",
                  f"      {tag}_differs <= !({tag}_gold_write & {tag}_gate_write & ({g['wdata']} == {t['wdata']}));",
                  ""]

    # Lemmas of the level
    if args.lemmas:
        with open(args.lemmas) as handle:
            lines += [line.rstrip("\n") for line in handle]
        lines.append("")

    lines += ["endmodule", ""]
    header = ["// Miter of a level against its mutant, written by miter.py", "",
              "// Every input is free in every step", "module miter ("]
    header.append(",\n".join(f"  input {declare(width)}{name}" for width, name in inputs))
    lines = header + [");", ""] + lines
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    print(f"miter: {len(ports)} ports, {len(rams)} RAMs ({len(tracked)} tracked), "
          f"{sum(1 for name, (direction, _) in ports.items() if direction == 'output')} outputs compared")


if __name__ == "__main__":
    main()
