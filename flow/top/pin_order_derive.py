#!/usr/bin/env python3
"""First pin order page of a derivative, from the full size's page"""

import math
import re
import sys

from pin_order import NEIGHBOURS, write_page

# Every move is a whole number of the M5 straps' pitch, which is 45 M5 tracks,
# so that each pin keeps its track and its place between the straps of the grid
STRAP_PITCH_UM = 2.16
CHAINS_PER_SLICE = 4
TOP_CHAINS = 4
ROW = re.compile(r"^\s+(north|south)\s+\d+\s+``([^`]+)``\s+(input|output)\s+(M\d+)\s+([0-9.]+)\s*$")
SCAN = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def read_page(path):
    """Rows of a pin order page as (edge, x, name, direction, layer)."""
    rows = []
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                edge, name, direction, layer, x = match.groups()
                rows.append((edge, float(x), name, direction, layer))
    if not rows:
        raise SystemExit(f"FAIL no pin rows in {path}")
    return rows


def read_outline(path):
    """Slice count and top region edges from the output of outline.tcl."""
    with open(path) as handle:
        text = handle.read()
    slices = re.search(r"^slices (\d+) at", text, re.M)
    region = re.search(r"^region ([0-9.]+) ([0-9.]+)$", text, re.M)
    if not slices or not region:
        raise SystemExit(f"FAIL no slice count or region in {path}")
    return int(slices.group(1)), float(region.group(1)), float(region.group(2))


def chain_map(full_slices, slices):
    """Full size's scan chain of each chain of the derivative.

    Each slice of the derivative takes the chains of the full size's slice at
    the same place counted from the top region, and the top keeps its chains."""
    full_half, half = full_slices // 2, slices // 2
    mapping = {}
    for slice_index in range(slices):
        if slice_index < half:
            full_slice = full_half - half + slice_index
        else:
            full_slice = slice_index - half + full_half
        for chain in range(CHAINS_PER_SLICE):
            mapping[CHAINS_PER_SLICE * slice_index + chain] = CHAINS_PER_SLICE * full_slice + chain
    for chain in range(TOP_CHAINS):
        mapping[CHAINS_PER_SLICE * slices + chain] = CHAINS_PER_SLICE * full_slices + chain
    return mapping


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: pin_order_derive.py FULL_PAGE FULL_OUTLINE OUTLINE DESIGN OUT.rst")
    page_path, full_outline_path, outline_path, design, out_path = sys.argv[1:]
    rows = read_page(page_path)
    full_slices, full_x0, full_x1 = read_outline(full_outline_path)
    slices, x0, x1 = read_outline(outline_path)
    print(f"full size: {full_slices} slices, top region {full_x0:.3f} to {full_x1:.3f} um, {len(rows)} pins")
    print(f"{design}: {slices} slices, top region {x0:.3f} to {x1:.3f} um")

    # Move each pin with the nearest of the region's west edge, centre and east edge,
    # the edges' pins rounded inwards
    anchors = [(full_x0, x0), ((full_x0 + full_x1) / 2, (x0 + x1) / 2), (full_x1, x1)]
    rounding = [math.ceil, round, math.floor]
    shifts = [step((new - old) / STRAP_PITCH_UM) * STRAP_PITCH_UM for (old, new), step in zip(anchors, rounding)]

    # Rename the scan chains, and leave out those of the slices that the derivative lacks
    renamed = {full: chain for chain, full in chain_map(full_slices, slices).items()}
    derived = []
    failures = []
    for edge, x, name, direction, layer in rows:
        scan = SCAN.match(name)
        if scan:
            chain = renamed.get(int(scan.group(2)))
            if chain is None:
                continue
            name = f"{scan.group(1)}[{chain}]"
        anchor = min(range(len(anchors)), key=lambda index: abs(x - anchors[index][0]))
        new_x = round(x + shifts[anchor], 3)
        if not x0 <= new_x <= x1:
            failures.append(f"FAIL {name}: {new_x:.3f} um lies outside the top region")
        derived.append((edge, new_x, name, direction, layer))

    # Every chain of the derivative must have both pins, and no two pins of an edge one place
    names = {row[2] for row in derived}
    for chain in range(CHAINS_PER_SLICE * slices + TOP_CHAINS):
        for port in ("scan_in", "scan_out"):
            if f"{port}[{chain}]" not in names:
                failures.append(f"FAIL {port}[{chain}] has no place")
    places = {}
    for edge, x, name, _, layer in derived:
        if (edge, layer, x) in places:
            failures.append(f"FAIL {name} and {places[(edge, layer, x)]} share {edge} {layer} {x:.3f}")
        places[(edge, layer, x)] = name
    for line in failures:
        print(line)
    if failures:
        raise SystemExit(f"{len(failures)} faults, no page written")

    intro = (f"This page is derived by ``flow/top/pin_order_derive.py`` from the full size's pin order page and "
             f"the outline of ``{design}``, and is not edited by hand. Each pin keeps its edge and its layer, and "
             f"its distance from the nearest of the top region's west edge, centre and east edge to within one "
             f"pitch of the M5 straps (2.16 um), so that it keeps its place between the straps. Each slice takes "
             f"the scan chain pins of the full size's slice at the same place from the top region.")
    write_page(out_path, derived, design, intro)
    for edge, neighbour in NEIGHBOURS:
        print(f"{edge}: {sum(row[0] == edge for row in derived)} pins for the {neighbour}")
    print(f"wrote {out_path}")


if __name__ == "__main__":
    main()
