#!/usr/bin/env python3
# Bad copies of a final DEF for the spare check's test

import argparse
import os
import re
import sys

# Keep the script's folder free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares  # noqa: E402

MOVE_SITES = 3


class EditError(Exception):
    pass


def connection(name):
    return re.compile(r"\(\s*" + re.escape(name) + r"\s+\S+\s*\)")


def section_span(lines, section):
    start = next((index for index, line in enumerate(lines) if line.startswith(section + " ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END " + section)), None)
    if start is None or end is None:
        raise EditError(f"no {section} section in the DEF")
    return start, end


def statement_span(lines, first, last, name):
    # Find the lines of one statement, from its '- name' to its ';'
    head = re.compile(r"^\s*-\s+" + re.escape(name) + r"\s")
    for index in range(first, last):
        if head.match(lines[index]):
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
            return index, end
    raise EditError(f"no statement of {name} in the DEF")


def tie_pins(lines, nets, tie_net):
    start, end = statement_span(lines, nets[0], nets[1], tie_net)
    header = " ".join(lines[start:end + 1])
    cut = re.search(r"\s[+;]", header)
    return check_spares.CONNECTION.findall(header[:cut.start()] if cut else header)


def remove_spare(lines, spare):
    components = section_span(lines, "COMPONENTS")
    start, end = statement_span(lines, components[0], components[1], spare)
    del lines[start:end + 1]
    count = re.match(r"COMPONENTS\s+(\d+)\s*;", lines[components[0]])
    if count is None:
        raise EditError(f"unparsed line: {lines[components[0]].strip()}")
    lines[components[0]] = f"COMPONENTS {int(count.group(1)) - 1} ;\n"

    # Take its pins off every net, leaving the routing as it is
    nets = section_span(lines, "NETS")
    pattern = connection(spare)
    removed = 0
    for index in range(nets[0], nets[1]):
        if spare in lines[index]:
            lines[index], taken = pattern.subn("", lines[index])
            removed += taken
    if removed == 0:
        raise EditError(f"{spare} is on no net")
    return removed


def open_input(lines, spare, pin, tie_net):
    nets = section_span(lines, "NETS")
    start, end = statement_span(lines, nets[0], nets[1], tie_net)
    pattern = re.compile(r"\(\s*" + re.escape(spare) + r"\s+" + re.escape(pin) + r"\s*\)")
    for index in range(start, end + 1):
        lines[index], taken = pattern.subn("", lines[index])
        if taken:
            return
    raise EditError(f"{spare} {pin} is not on {tie_net}")


def move_spare(lines, spare, step):
    components = section_span(lines, "COMPONENTS")
    start, end = statement_span(lines, components[0], components[1], spare)
    for index in range(start, end + 1):
        match = re.search(r"(\+\s+FIXED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", lines[index])
        if match:
            x = int(match.group(2))
            lines[index] = lines[index][:match.start(2)] + str(x + step) + lines[index][match.end(2):]
            return x, x + step
    raise EditError(f"{spare} is not FIXED in the DEF")


def main():
    parser = argparse.ArgumentParser(description="Write three bad copies of a final DEF with spare clusters")
    parser.add_argument("def_file")
    parser.add_argument("record", help="folder with spares.csv and spare_clusters.csv")
    parser.add_argument("output", help="folder for the copies")
    arguments = parser.parse_args()

    # Read the record and the layout
    clusters, spares, errors = check_spares.read_record(arguments.record)
    if errors:
        raise EditError(errors[0])
    with open(arguments.def_file) as handle:
        lines = handle.readlines()
    site = next((int(line.split()[line.split().index("STEP") + 1]) for line in lines
                 if line.startswith("ROW ") and " STEP " in line), None)
    if site is None:
        raise EditError("no row with a site step in the DEF")
    nets = section_span(lines, "NETS")

    # Pick a gate spare with two inputs on its tie net in each of three clusters
    names = list(clusters)
    chosen = []
    for index in range(3):
        cluster = names[min(index, len(names) - 1)]
        tie_net = f"spare_{cluster}_tie_net"
        pins = tie_pins(lines, nets, tie_net)
        for spare in clusters[cluster]["spares"]:
            own = [pin for instance, pin in pins if instance == spare]
            if spares[spare]["role"] == "gate" and len(own) >= 2 and spare not in [item[0] for item in chosen]:
                chosen.append((spare, own, tie_net))
                break
        else:
            raise EditError(f"no gate spare of {cluster} with two inputs on {tie_net}")
    os.makedirs(arguments.output, exist_ok=True)

    def write(kind, text, spare, message):
        path = os.path.join(arguments.output, f"spare_{kind}.def")
        with open(path, "w") as handle:
            handle.writelines(text)
        with open(os.path.join(arguments.output, f"spare_{kind}.name"), "w") as handle:
            handle.write(spare + "\n")
        print(f"spare_{kind}: {message}, wrote {path}")

    # Remove one spare with its connections
    spare, pins, tie_net = chosen[0]
    copy = list(lines)
    count = remove_spare(copy, spare)
    write("removed", copy, spare, f"{spare} ({spares[spare]['master']}) removed with its {count} net connections")

    # Take one spare input off its tie net
    spare, pins, tie_net = chosen[1]
    copy = list(lines)
    open_input(copy, spare, pins[-1], tie_net)
    write("open", copy, spare, f"{spare} {pins[-1]} ({spares[spare]['master']}) taken off {tie_net}")

    # Move one spare east by a few sites
    spare, pins, tie_net = chosen[2]
    copy = list(lines)
    before, after = move_spare(copy, spare, MOVE_SITES * site)
    write("moved", copy, spare, f"{spare} ({spares[spare]['master']}) moved {MOVE_SITES} sites east, "
                                f"x {before} to {after}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EditError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
