#!/usr/bin/env python3
# Bad copy of a final top netlist for the isolation checks' tests

import argparse
import os
import re
import sys

# Keep the imported scripts' folders free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "handoff"))
import check_clamps  # noqa: E402

BUFFER = "BUFx2_ASAP7_75t_R"
MERGED = "AO21x1_ASAP7_75t_R"
OR2_CELL = re.compile(r"OR2x\d+_ASAP7_75t_(R|L|SL)$")


class EditError(Exception):
    pass


def token(name):
    # Instance or net name as the netlist writes it
    return name if check_clamps.PLAIN_NAME.match(name) else "\\" + name + " "


def statement(text, instance):
    pattern = re.compile(r"^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+" + re.escape(token(instance).rstrip())
                         + r"[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise EditError(f"{len(matches)} statements of {check_clamps.display(instance)} in the netlist")
    return matches[0]


def pin_text(body, pin):
    # An escaped name keeps the space that ends it
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if match is None:
        raise EditError(f"no pin {pin} in: {body.strip()[:80]}")
    value = match.group(1).strip()
    return value + " " if value.startswith("\\") else value


def intact_clamps(module, pin_nets, macro, outputs, index):
    # Clamps of a slice that the clamp check passes, in name order
    roots = check_clamps.find_enables(module, len(check_clamps.slice_names(module, macro)))
    if index not in roots:
        raise EditError(f"no enable net for u_slice{index}")
    tree = check_clamps.enable_tree(module, pin_nets, roots[index])
    slice_name = f"u_slice{index}"
    output_nets = {pin_nets.get((slice_name, output)): output for output in outputs}
    found = []
    for name in sorted(module.instances, key=check_clamps.natural_key):
        match = check_clamps.CLAMP_NAME.match(name)
        if not match or int(match.group(1)) != index:
            continue
        cell = module.instances[name][0]
        data = pin_nets.get((name, "A"))
        enable = pin_nets.get((name, "B"))
        if (check_clamps.AND2_CELL.match(cell) and data in output_nets and len(module.connections[data]) == 2
                and enable in tree and tree[enable][1] % 2 == 0):
            found.append((name, output_nets[data]))
    if not found:
        raise EditError(f"no intact clamp of {slice_name}")
    return found


def single_load(module, pin_nets, name):
    output = pin_nets.get((name, "Y"))
    loads = [load for load in module.connections.get(output, []) if load != (name, "Y")]
    if len(loads) != 1 or loads[0][0] in ("port", "assign"):
        return None
    return loads[0]


def main():
    parser = argparse.ArgumentParser(description="Write a fixed bad copy of a final top netlist")
    parser.add_argument("netlist")
    parser.add_argument("slice_lef")
    parser.add_argument("output")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    arguments = parser.parse_args()

    module, macro, outputs = check_clamps.read_top(arguments.netlist, arguments.slice_lef, arguments.top)
    pin_nets = check_clamps.driven_pins(module)
    with open(arguments.netlist) as handle:
        text = handle.read()
    for name in ("bad_buffer", "bad_merged"):
        if name in module.instances:
            raise EditError(f"{arguments.netlist} already holds {name}")
    edits = []

    # Take the buffer to slice 1 and the merged clamp to the slice after it
    slices = len(check_clamps.slice_names(module, macro))
    if slices < 2:
        raise EditError(f"{slices} instances of {macro}, the edits need two")
    merged = f"u_slice{2 % slices}"

    # Put a buffer between the first intact clamp of u_slice1 and its slice pin
    clamp, output = intact_clamps(module, pin_nets, macro, outputs, 1)[0]
    match = statement(text, clamp)
    body = match.group(0)
    data = pin_text(body, "A")
    edits.append((match.start(), match.end(), re.sub(r"\.A\([^()]*\)", ".A(bad_buffer_out)", body, count=1)))
    new_cells = [f" {BUFFER} bad_buffer (.A({data}),\n    .Y(bad_buffer_out));\n"]
    print(f"bad_buffer: {BUFFER} put between u_slice1 {output} (net {data.strip()}) and {check_clamps.display(clamp)} A")

    # Merge a clamp of that slice with the gate after it into one AO21. An OR2 after the clamp makes
    # the AO21 exact with B on the OR2's other input. A lone buffer after it does so with B at 0.
    candidates = intact_clamps(module, pin_nets, macro, outputs, 2 % slices)
    choice = None
    for clamp, output in candidates:
        load = single_load(module, pin_nets, clamp)
        if load and OR2_CELL.match(module.instances[load[0]][0]):
            choice = (clamp, output, load, "an OR2")
            break
    if choice is None:
        for clamp, output in candidates:
            load = single_load(module, pin_nets, clamp)
            if load and load[1] == "A" and check_clamps.BUFFER_CELL.match(module.instances[load[0]][0]):
                choice = (clamp, output, load, "a buffer")
                break
    if choice is None:
        clamp, output = candidates[0]
        choice = (clamp, output, None, None)
    clamp, output, load, kind = choice
    clamp_match = statement(text, clamp)
    data = pin_text(clamp_match.group(0), "A")
    enable = pin_text(clamp_match.group(0), "B")
    edits.append((clamp_match.start(), clamp_match.end(), ""))
    if load is None:
        other = "1'b0"
        result = pin_text(clamp_match.group(0), "Y")
        replaced = check_clamps.display(clamp)
        reason = (f"no intact clamp of {merged} drives an OR2 or a buffer alone, so the first intact clamp "
                  "is replaced alone, with B at 0, and the gate after it is kept")
    else:
        gate, gate_pin = load
        gate_match = statement(text, gate)
        result = pin_text(gate_match.group(0), "Y")
        if kind == "an OR2":
            other = pin_text(gate_match.group(0), "B" if gate_pin == "A" else "A")
            reason = "the clamp drives an OR2 alone, so the AO21 gives the OR2's output exactly"
        else:
            other = "1'b0"
            reason = (f"no intact clamp of {merged} drives an OR2 alone, so the first that drives a buffer alone "
                      "is taken, with B at 0, and the AO21 gives the buffer's output exactly")
        edits.append((gate_match.start(), gate_match.end(), ""))
        replaced = f"{check_clamps.display(clamp)} and {check_clamps.display(gate)} ({module.instances[gate][0]})"
    new_cells.append(f" {MERGED} bad_merged (.A1({data}),\n    .A2({enable}),\n    .B({other}),\n    .Y({result}));\n")
    print(f"bad_merged: {MERGED} in place of {replaced}, A1 on {merged} {output} (net {data.strip()}), "
          f"A2 on the enable {enable.strip()}, B on {other.strip()}, Y on {result.strip()}")
    print(f"bad_merged: {reason}")

    # Apply the edits from the end of the file, then add the wire and the cells
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    first_wire = re.search(r"^[ \t]*wire[ \t]", text, re.M)
    closing = text.rfind("endmodule")
    if first_wire is None or closing < 0:
        raise EditError("no wire declaration or endmodule in the netlist")
    text = text[:closing] + "".join(new_cells) + text[closing:]
    text = text[:first_wire.start()] + " wire bad_buffer_out;\n" + text[first_wire.start():]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EditError, check_clamps.NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
