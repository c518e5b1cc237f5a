# Metal-only patch applied to a routed netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import Netlist, clean, lef_directions  # noqa: E402

STATEMENT = re.compile(r"^(\s*)(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def tcl_list(text):
    """Words of a Tcl list whose words are plain or in braces"""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                fail("unbalanced braces in the patch")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_patch(path):
    """The patch's lists, by variable name"""
    text = re.sub(r"(?m)^\s*#.*$", "", open(path).read())
    found = {}
    for match in re.finditer(r"(?m)^set\s+(\w+)\s+", text):
        found[match.group(1)] = tcl_list(tcl_list(text[match.end():])[0])
    for name in ("eco_spares", "eco_nets", "eco_connections", "eco_open"):
        if name not in found:
            fail(f"{path} sets no {name}")
    for name in ("eco_spares", "eco_connections", "eco_open"):
        found[name] = [tcl_list(item) for item in found[name]]
    return found


def verilog_name(name):
    return name if SIMPLE.fullmatch(name) else "\\" + name + " "


def apply(netlist_text, patch, directions):
    changes = {}
    for instance, pin, net in patch["eco_connections"]:
        changes.setdefault(instance, []).append((pin, net))
    for instance, pin in patch["eco_open"]:
        changes.setdefault(instance, []).append((pin, None))

    pieces = netlist_text.split(";")
    done = set()
    last_wire = None
    for index, piece in enumerate(pieces):
        if re.match(r"\s*wire\b", piece):
            last_wire = index
        match = STATEMENT.match(piece)
        if not match or match.group(2) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instance = clean(match.group(3))
        if instance not in changes:
            continue
        master = match.group(2)
        if master not in directions:
            fail(f"no LEF for {master} of {instance}")
        pins = [(pin, net) for pin, net in PIN.findall(match.group(4))]
        for pin, net in changes[instance]:
            if pin not in directions[master]:
                fail(f"{master} of {instance} has no pin {pin}")
            text = "" if net is None else verilog_name(net)
            for position, (name, _) in enumerate(pins):
                if name == pin:
                    pins[position] = (pin, text)
                    break
            else:
                pins.append((pin, text))
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins)
        pieces[index] = f"{match.group(1)}{master} {verilog_name(instance).rstrip()} ({body})"
        done.add(instance)
    missing = sorted(set(changes) - done)
    if missing:
        fail(f"the netlist lacks {len(missing)} instances of the patch: {', '.join(missing[:5])}")
    if last_wire is None:
        fail("the netlist declares no wire")
    pieces[last_wire] += ";" + ";".join(f"\n wire {verilog_name(net)}" for net in patch["eco_nets"])
    return ";".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="Apply the metal-only patch to a copy of a routed netlist")
    parser.add_argument("patch", help="patch written by derive.py")
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("out", help="patched netlist to write")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    patch = read_patch(args.patch)
    text = apply(open(args.netlist).read(), patch, directions)
    with open(args.out, "w") as out:
        out.write(text)

    # Read the result back: every new net has one driver and a load, every pin sits where the patch says
    patched = Netlist(args.out, directions)
    for net in patch["eco_nets"]:
        if net not in patched.driver or not patched.loads.get(net):
            fail(f"new net {net} lacks a driver or a load in {args.out}")
    for instance, pin, net in patch["eco_connections"]:
        if patched.cells[instance]["pins"].get(pin) != net:
            fail(f"{instance}/{pin} is not on {net} in {args.out}")
    for instance, pin in patch["eco_open"]:
        if pin in patched.cells[instance]["pins"]:
            fail(f"{instance}/{pin} is still connected in {args.out}")
    print(f"Applied {len(patch['eco_connections'])} connections, {len(patch['eco_nets'])} new nets and "
          f"{len(patch['eco_open'])} open pins of {args.patch} to {args.out}")


if __name__ == "__main__":
    main()
