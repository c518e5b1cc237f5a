#!/usr/bin/env python3
"""Picture of a layout's spare clusters and their reach, as a PNG"""

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from ir_map import write_png  # noqa: E402

BACKGROUND = (0, 0, 0)
DIE = (90, 90, 90)
MACRO = (45, 45, 70)
CELL = (110, 110, 110)
SPARE = (255, 60, 60)
FLOP = (255, 220, 0)
REACH = (0, 200, 255)
CENTRE = (255, 255, 255)
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path, sizes):
    units = 1000
    die = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    components.append((name, master, int(x) / units, int(y) / units, width, height))
    if die is None:
        raise SystemExit(f"FAIL no DIEAREA in {path}")
    return die, components


def main():
    parser = argparse.ArgumentParser(description="Draw the spare clusters of a layout and the reach of each.")
    parser.add_argument("def_file")
    parser.add_argument("record", help="the spares.csv that the spare script wrote")
    parser.add_argument("png")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--pixel", type=float, default=0.25, help="um per pixel")
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    (die_width, die_height), components = read_def(args.def_file, sizes)
    with open(args.record) as handle:
        record = list(csv.DictReader(handle))
    roles = {row["instance"]: row["role"] for row in record}
    width = int(math.ceil(die_width / args.pixel)) + 1
    height = int(math.ceil(die_height / args.pixel)) + 1
    image = [bytearray(BACKGROUND * width) for _ in range(height)]

    def paint(x0, y0, x1, y1, rgb):
        for row in range(max(0, int(y0 / args.pixel)), min(height, int(math.ceil(y1 / args.pixel)) + 1)):
            line = image[height - 1 - row]
            for column in range(max(0, int(x0 / args.pixel)), min(width, int(math.ceil(x1 / args.pixel)) + 1)):
                line[3 * column:3 * column + 3] = bytes(rgb)

    # Draw the die, the macros and the cells, then the spares over them
    paint(0, 0, die_width, die_height, DIE)
    centres = {}
    for name, master, x, y, cell_width, cell_height in components:
        if SKIPPED.match(master):
            continue
        if name in roles:
            cluster = next(row["cluster"] for row in record if row["instance"] == name)
            centres.setdefault(cluster, []).append((x + cell_width / 2, y + cell_height / 2))
            continue
        paint(x, y, x + cell_width, y + cell_height, MACRO if cell_height > 1.0 else CELL)
    for name, master, x, y, cell_width, cell_height in components:
        if name in roles:
            grow = 2 * args.pixel
            paint(x - grow, y - grow, x + cell_width + grow, y + cell_height + grow,
                  FLOP if roles[name] == "flop" else SPARE)
    missing = set(roles) - {name for name, *_ in components}
    if missing:
        raise SystemExit(f"FAIL {len(missing)} recorded spares are not in {args.def_file}, such as {sorted(missing)[0]}")

    # Mark each cluster's centre and the circle within which it serves
    for cluster, points in centres.items():
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        steps = int(2 * math.pi * args.radius / args.pixel)
        for step in range(steps):
            angle = 2 * math.pi * step / steps
            x = centre_x + args.radius * math.cos(angle)
            y = centre_y + args.radius * math.sin(angle)
            if 0 <= x < die_width and 0 <= y < die_height:
                paint(x, y, x, y, REACH)
        paint(centre_x - 1, centre_y - 1, centre_x + 1, centre_y + 1, CENTRE)
    write_png(args.png, width, height, image)
    print(f"{args.png}: {len(centres)} clusters, {len(roles)} spares, reach {args.radius} um")


if __name__ == "__main__":
    main()
