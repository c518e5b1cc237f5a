#!/usr/bin/env python3
# Bad copies of a top netlist for the reset edge check's tests

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_reset_edges as check  # noqa: E402
from check_clamps import PLAIN_NAME, NetlistError, LibertyError, display, natural_key  # noqa: E402

ASYNC_SYNCHRONIZER = "u_rst_core_sync"
CLOCK_SYNCHRONIZER = "u_rst_core_reg_sync"
HOLD_SYNCHRONIZER = "u_rst_core_sync"


class EditError(Exception):
    pass


def token(name):
    # Instance or net name as the netlist writes it
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


def statement(text, instance):
    pattern = re.compile(r"^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+" + re.escape(token(instance).rstrip())
                         + r"[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise EditError(f"{len(matches)} statements of {display(instance)} in the netlist")
    return matches[0]


def pin_text(body, pin):
    # An escaped name keeps the space that ends it
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if match is None:
        raise EditError(f"no pin {pin} in: {body.strip()[:80]}")
    value = match.group(1).strip()
    return value + " " if value.startswith("\\") else value


def reconnect(text, instance, pin, value):
    match = statement(text, instance)
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda found: f".{pin}({value})", match.group(0), count=1)
    return text[:match.start()] + body + text[match.end():]


def only_cell(design, name, leaf):
    cells = check.cells_named(design.module, name, leaf)
    if len(cells) != 1:
        raise EditError(f"{len(cells)} {leaf} cells in {name}, not one")
    return cells[0]


def output_of(design, name):
    # Output select of a synchronizer, its output pin and the net that it drives
    select = only_cell(design, name, check.OUTPUT_SELECT)
    outputs = design.output_nets(select)
    if len(outputs) != 1:
        raise EditError(f"{display(select)} drives {len(outputs)} nets")
    return (select,) + outputs[0]


def clocks(design, name):
    return {pin: design.clock_root(design.pin_nets.get((f"{name}.{check.SECOND_STAGE}", pin)))[0]
            for pin in design.view(f"{name}.{check.SECOND_STAGE}").clocks}


def main():
    parser = argparse.ArgumentParser(description="Write three bad copies of a top netlist: a synchronizer's output "
                                                 "that the reset pin reaches past its edge flop, a synchronizer's end "
                                                 "on the other clock, and a second flop on a hold output")
    parser.add_argument("netlist")
    parser.add_argument("slice_lef")
    parser.add_argument("async_output")
    parser.add_argument("clock_output")
    parser.add_argument("hold_output")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    arguments = parser.parse_args()

    design = check.Design(arguments.netlist, arguments.slice_lef, arguments.top, check.LIBERTY_DIR,
                          check.SLICE_CLOCK)
    design.propagate()
    with open(arguments.netlist) as handle:
        text = handle.read()
    synchronizers = {name: (reset, clock) for name, reset, clock in check.SYNCHRONIZERS}

    # Find the edge flop behind the second stage
    first = f"{ASYNC_SYNCHRONIZER}.{check.FIRST_STAGE}"
    second = f"{ASYNC_SYNCHRONIZER}.{check.SECOND_STAGE}"
    edges = check.edge_flops(design, second)
    if len(edges) != 1:
        raise EditError(f"{len(edges)} flops behind {display(second)}, not one edge flop")
    edge = edges[0][0]
    reset_net = pin_text(statement(text, first).group(0), check.RESET_PIN)
    asynchronous = sorted(design.view(edge).asynchronous)

    # Reset the edge flop from the pin, or else feed the output from the second stage past it
    if asynchronous:
        pin = check.RESET_PIN if check.RESET_PIN in asynchronous else asynchronous[0]
        old_net = pin_text(statement(text, edge).group(0), pin)
        bad = reconnect(text, edge, pin, reset_net)
        print(f"bad async: {display(edge)} {pin}, the edge flop of {ASYNC_SYNCHRONIZER}, moved from "
              f"{old_net.strip()} to {reset_net.strip()}, the net on {display(first)} {check.RESET_PIN}")
    else:
        select, output_pin, output_net = output_of(design, ASYNC_SYNCHRONIZER)
        constant, senses, held = design.behaviour(select, output_pin)
        if len(senses) != 1:
            raise EditError(f"{display(select)} follows {len(senses)} inputs in functional mode, not one")
        pin = next(iter(senses))
        stage_outputs = design.output_nets(second)
        if len(stage_outputs) != 1:
            raise EditError(f"{display(second)} drives {len(stage_outputs)} nets")
        stage_net = pin_text(statement(text, second).group(0), stage_outputs[0][0])
        old_net = pin_text(statement(text, select).group(0), pin)
        bad = reconnect(text, select, pin, stage_net)
        print(f"bad async: {display(select)} {pin} moved from {old_net.strip()}, behind the edge flop {display(edge)}, "
              f"to {stage_net.strip()}, the output of {display(second)}")
    with open(arguments.async_output, "w") as handle:
        handle.write(bad)
    print(f"wrote {arguments.async_output}")

    # Move the first flop behind the other synchronizer onto the clock of its counterpart
    own_clock = synchronizers[CLOCK_SYNCHRONIZER][1]
    other = next(name for name, (reset, clock) in synchronizers.items() if clock != own_clock)
    other_clock = synchronizers[other][1]
    if set(clocks(design, CLOCK_SYNCHRONIZER).values()) != {own_clock} \
            or set(clocks(design, other).values()) != {other_clock}:
        raise EditError(f"{CLOCK_SYNCHRONIZER} is not on {own_clock} or {other} not on {other_clock}")
    select, output_pin, output_net = output_of(design, CLOCK_SYNCHRONIZER)
    parents, ends, blocked, gates = check.walk(design, [output_net])
    flops = sorted({instance for instance, pin, kind, state in ends if kind == "flop data"}, key=natural_key)
    if not flops:
        raise EditError(f"no flop behind {CLOCK_SYNCHRONIZER}")
    flop = flops[0]
    clock_pin = sorted(design.view(flop).clocks)[0]
    other_pin = sorted(design.view(f"{other}.{check.SECOND_STAGE}").clocks)[0]
    old_net = pin_text(statement(text, flop).group(0), clock_pin)
    new_net = pin_text(statement(text, f"{other}.{check.SECOND_STAGE}").group(0), other_pin)
    bad = reconnect(text, flop, clock_pin, new_net)
    with open(arguments.clock_output, "w") as handle:
        handle.write(bad)
    print(f"bad clock: {display(flop)} {clock_pin}, behind {CLOCK_SYNCHRONIZER}, moved from {old_net.strip()} "
          f"({own_clock}) to {new_net.strip()} ({other_clock}), the clock net of {display(other)}")
    print(f"wrote {arguments.clock_output}")

    # Find the hold output and the cells that it reaches
    select = only_cell(design, HOLD_SYNCHRONIZER, check.HOLD_SELECT)
    outputs = design.output_nets(select)
    if len(outputs) != 1:
        raise EditError(f"{display(select)} drives {len(outputs)} nets")
    hold_pin, hold_net = outputs[0]
    parents, ends, blocked, gates = check.walk(design, [hold_net])
    taken = {instance for instance, pin, kind, state in ends}
    if not taken:
        raise EditError(f"the hold output of {HOLD_SYNCHRONIZER} on {display(hold_net)} reaches nothing")

    # Put the D pin of another flop behind the synchronizer onto the hold output
    hold_clock = synchronizers[HOLD_SYNCHRONIZER][1]
    parents, ends, blocked, gates = check.walk(design, [output_of(design, HOLD_SYNCHRONIZER)[2]])
    candidates = sorted({instance for instance, pin, kind, state in ends
                         if kind == "flop data" and check.base_pin(pin) == check.DATA_PIN and instance not in taken
                         and {design.clock_root(design.pin_nets.get((instance, clock_pin)))[0]
                              for clock_pin in design.end_clocks(instance)} == {hold_clock}}, key=natural_key)
    if not candidates:
        raise EditError(f"no other flop on {hold_clock} behind {HOLD_SYNCHRONIZER}")
    flop = candidates[0]
    old_net = pin_text(statement(text, flop).group(0), check.DATA_PIN)
    new_net = pin_text(statement(text, select).group(0), hold_pin)
    bad = reconnect(text, flop, check.DATA_PIN, new_net)
    with open(arguments.hold_output, "w") as handle:
        handle.write(bad)
    print(f"bad hold: {display(flop)} {check.DATA_PIN} ({hold_clock}) moved from {old_net.strip()} to "
          f"{new_net.strip()}, the hold output of {HOLD_SYNCHRONIZER}, which reaches "
          + ", ".join(display(instance) for instance in sorted(taken, key=natural_key)))
    print(f"wrote {arguments.hold_output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EditError, check.CheckError, NetlistError, LibertyError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
