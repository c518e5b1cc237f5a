#!/usr/bin/env python3
# Control flops of the top after a loss of pwr_ack

import argparse
import os
import re
import sys
from collections import Counter

# Keep the imported scripts' folders free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_unknown  # noqa: E402
from compare_unknown import check_clamps  # noqa: E402

# Only control registers have a reset. Synthesis names a flop with a synchronous reset
# <register>$_SDFF..., so the set is read from the names, and the registers below must be in it.
RESET_FLOP = re.compile(r"\$_SDFFC?E?_[PN][PN][01]")
REQUIRED = ["u_power.state_q", "u_power.iso_q", "u_power.slice_reset_q", "u_dump.dumping", "u_dump.issuing_q",
            "u_dump.host_pending_q", "u_reg_core.state_q", "u_reg_host.state_q", "u_regs.snap_valid",
            "u_regs.pwr_lost_q", "u_port0.busy"]
SLICE_NAME = re.compile(r"u_slice\d+$")


def register(instance):
    return re.sub(r"(\[\d+\])?\$.*$", "", instance)


def main():
    parser = argparse.ArgumentParser(description="Check that every flop with a reset is known after a loss")
    parser.add_argument("netlist")
    parser.add_argument("dump", help="dump of the top's nets while pwr_ack is low")
    parser.add_argument("--loss-ns", type=float, required=True, help="time of the loss, in the span to check")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--settle-edges", type=int, default=16,
                        help="rising edges after the loss before the check, for the synchronizer and the abort")
    arguments = parser.parse_args()

    # Flops with a reset and the nets of their outputs
    with open(arguments.netlist) as handle:
        module = check_clamps.Module(check_clamps.tokenize(handle.read()), arguments.top)
    module.connect({})
    pin_nets = check_clamps.driven_pins(module)
    flops = {}
    for name, (cell, pins) in module.instances.items():
        if "CLK" in pins and RESET_FLOP.search(name):
            nets = [pin_nets[(name, pin)] for pin in ("Q", "QN") if (name, pin) in pin_nets]
            if nets:
                flops[name] = nets
    blocks = Counter(name.split(".")[0] for name in flops)
    print(f"control flops: {len(flops)} flops with a reset in {arguments.netlist}: "
          + ", ".join(f"{block} {count}" for block, count in sorted(blocks.items())))
    registers = {register(name) for name in flops}
    slices = sum(1 for name in module.instances if SLICE_NAME.match(name))
    absent = [name for name in REQUIRED + [f"u_port{slices - 1}.busy"] if name not in registers]
    if absent:
        print(f"FAIL no flop with a reset for {', '.join(absent)}: the set of control flops is not the one expected")
        print("0 passed, 1 failed")
        return 1

    # Walk the dump and follow the unknowns at the flop outputs
    dump = compare_unknown.Dump(arguments.dump, arguments.scope)
    watched = {net for nets in flops.values() for net in nets}
    absent = [net for net in watched if net not in dump.names]
    if absent:
        raise compare_unknown.DumpError(f"{len(absent)} flop outputs are not in the dump, such as {absent[0]}")
    run = compare_unknown.Run(dump, arguments.clock, "pwr_ack")
    samples, spans, intervals = compare_unknown.walk(
        [run], watched, lambda name: "unknown" if name in run.unknown else None, arguments.clock)

    # The off span of the loss, from the settling edge on
    loss = int(round(arguments.loss_ns * 1000))
    span = [(start, stop) for start, stop in spans if start <= loss <= stop]
    if not span:
        raise compare_unknown.DumpError(f"no off span in {arguments.dump} holds the loss at {arguments.loss_ns} ns")
    start, stop = span[0]
    rising = [time for time, edge in samples if start < time <= stop and edge == "1"]
    if len(rising) <= arguments.settle_edges:
        raise compare_unknown.DumpError(f"the off span of the loss has only {len(rising)} rising edges")
    first = rising[arguments.settle_edges]
    window = [time for time, edge in samples if first <= time <= stop]
    print(f"off span of the loss: {compare_unknown.nanoseconds(start)} to {compare_unknown.nanoseconds(stop)}")
    print(f"sample points: the values held just before each {arguments.clock} edge from its rising edge "
          f"{arguments.settle_edges + 1} after pwr_ack fell, at {compare_unknown.nanoseconds(first)}, to the span's end, "
          f"{len(window)} in all")

    # Every flop output known at every sample point
    failed = 0
    for name in sorted(flops, key=check_clamps.natural_key):
        for net in flops[name]:
            count, when = compare_unknown.count_samples(window, intervals["unknown"].get(net, []))
            if count:
                failed += 1
                print(f"FAIL {check_clamps.display(name)} ({module.instances[name][0]}): output net "
                      f"{check_clamps.display(net)} unknown at {count} of {len(window)} sample points, first at "
                      f"{compare_unknown.nanoseconds(when)}")
    print(f"{len(flops) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (compare_unknown.DumpError, check_clamps.NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
