#!/usr/bin/env python3
"""Static drop of each rail of the top, estimated from its floorplan and bumps"""

import argparse
import re

import numpy as np

RAILS = ("VDD", "VDD_SW", "VSS")
MESH_LAYERS = ("M8", "M9")
GRID_UM = 1.0
STRIPE = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
SOURCE = re.compile(r'\["M9", ([0-9.]+), ([0-9.]+)\]')


def read_def(path):
    """Die, mesh straps of each rail and placed macros of a floorplan DEF, in um."""
    straps = {rail: [] for rail in RAILS}
    macros = []
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (values[2] / units, values[3] / units)
            elif line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and (match.group(2) == "xsp_slice" or match.group(2).startswith("fakeram")):
                    macros.append((match.group(1), match.group(2), float(match.group(3)) / units,
                                   float(match.group(4)) / units))
            elif section == "SPECIALNETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                match = STRIPE.search(line)
                if match and net in straps and match.group(1) in MESH_LAYERS:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps[net].append((layer, int(width) / units, int(x0) / units, int(y0) / units,
                                        int(x1) / units, int(y1) / units))
    return die, straps, macros


def read_sources(path):
    """Source points of each rail from a sign-off power sources table."""
    sources = {}
    rail = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+) = \[", line)
            if match:
                rail = match.group(1)
                sources[rail] = []
            for x, y in SOURCE.findall(line):
                sources[rail].append((float(x), float(y)))
    return sources


def macro_size(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def conductances(die, rail_straps):
    """Link conductances of the rail's mesh on a square grid, in units of 1 / (ohm a square)."""
    columns = int(np.ceil(die[0] / GRID_UM))
    rows = int(np.ceil(die[1] / GRID_UM))
    along_x = np.zeros((rows, columns))
    along_y = np.zeros((rows, columns))
    for layer, width, x0, y0, x1, y1 in rail_straps:
        if y0 == y1:
            low, high = y0 - width / 2, y0 + width / 2
            for row in range(max(0, int(low / GRID_UM)), min(rows, int(high / GRID_UM) + 1)):
                overlap = min(high, (row + 1) * GRID_UM) - max(low, row * GRID_UM)
                if overlap > 0:
                    along_x[row, int(min(x0, x1) / GRID_UM):int(max(x0, x1) / GRID_UM)] += overlap / GRID_UM
        else:
            low, high = x0 - width / 2, x0 + width / 2
            for column in range(max(0, int(low / GRID_UM)), min(columns, int(high / GRID_UM) + 1)):
                overlap = min(high, (column + 1) * GRID_UM) - max(low, column * GRID_UM)
                if overlap > 0:
                    along_y[int(min(y0, y1) / GRID_UM):int(max(y0, y1) / GRID_UM), column] += overlap / GRID_UM
    return along_x, along_y


def solve(along_x, along_y, fixed, sinks, iterations=20000, tolerance=1e-10):
    """Drop at every node for sink currents, with the fixed nodes at zero drop.

    Conjugate gradients on the grid's Laplacian, with a Jacobi preconditioner.
    A small leak to the source keeps nodes without a strap defined."""
    leak = 1e-9
    east = along_x[:, :-1]
    north = along_y[:-1, :]
    free = ~fixed

    def apply(drop):
        result = leak * drop
        flow = east * (drop[:, :-1] - drop[:, 1:])
        result[:, :-1] += flow
        result[:, 1:] -= flow
        flow = north * (drop[:-1, :] - drop[1:, :])
        result[:-1, :] += flow
        result[1:, :] -= flow
        result[~free] = drop[~free]
        return result

    diagonal = np.full(along_x.shape, leak)
    diagonal[:, :-1] += east
    diagonal[:, 1:] += east
    diagonal[:-1, :] += north
    diagonal[1:, :] += north
    diagonal[~free] = 1.0
    rhs = np.where(free, sinks, 0.0)
    drop = np.zeros_like(rhs)
    residual = rhs - apply(drop)
    step = residual / diagonal
    direction = step.copy()
    product = np.sum(residual * step)
    target = tolerance * np.sum(rhs * rhs)
    for _ in range(iterations):
        applied = apply(direction)
        alpha = product / np.sum(direction * applied)
        drop += alpha * direction
        residual -= alpha * applied
        if np.sum(residual * residual) < target:
            break
        step = residual / diagonal
        new_product = np.sum(residual * step)
        direction = step + new_product / product * direction
        product = new_product
    return drop


def spread(sinks, mask, current):
    """Share a current over the nodes of a mask."""
    count = np.count_nonzero(mask)
    if count == 0:
        raise SystemExit("FAIL a load has no strap of its rail under it")
    sinks[mask] += current / count


def model_drops(def_path, sources_path, sizes, slice_mw, cells_mw, channel_share, macro_mw, volts):
    """Worst drop of each rail's mesh at a load, for a sheet of 1 ohm a square, with where and what it carries."""
    die, straps, macros = read_def(def_path)
    sources = read_sources(sources_path)
    slices = [(x, y) + sizes["xsp_slice"] for _, master, x, y in macros if master == "xsp_slice"]
    rams = [(master, x, y) + sizes[master] for _, master, x, y in macros if master.startswith("fakeram")]
    west = max(x + width for x, _, width, _ in slices if x + width / 2 < die[0] / 2)
    east = min(x for x, _, width, _ in slices if x + width / 2 > die[0] / 2)
    slice_top = max(y + height for _, y, _, height in slices)
    slice_bottom = min(y for _, y, _, _ in slices)
    ram_mw = sum(macro_mw.get(master, 0.0) for master, *_ in rams)
    print(f"{def_path}: die {die[0]:.3f} x {die[1]:.3f} um, {len(slices)} slices of {slice_mw:.2f} mW, "
          f"{len(rams)} RAMs of {ram_mw:.2f} mW, top cells {cells_mw:.2f} mW, middle {west:.3f} to {east:.3f} um")
    loads = {"VDD_SW": len(slices) * slice_mw, "VDD": cells_mw + ram_mw, "VSS": len(slices) * slice_mw + cells_mw + ram_mw}

    drops = {}
    for rail in RAILS:
        along_x, along_y = conductances(die, straps[rail])
        rows, columns = along_x.shape
        ys, xs = np.mgrid[0:rows, 0:columns]
        xs = (xs + 0.5) * GRID_UM
        ys = (ys + 0.5) * GRID_UM
        on_strap = (along_x + along_y) > 0
        fixed = np.zeros(along_x.shape, dtype=bool)
        for x, y in sources.get(rail, []):
            fixed[min(rows - 1, int(y / GRID_UM)), min(columns - 1, int(x / GRID_UM))] = True

        # Draw each slice's current from its centre line, where the rail's M8 straps cross it,
        # as sign-off draws a block's current from the point of each supply pin nearest its centre
        sinks = np.zeros(along_x.shape)
        if rail in ("VDD_SW", "VSS"):
            for x, y, width, height in slices:
                line = (np.abs(xs - (x + width / 2)) < GRID_UM / 2) & (ys > y) & (ys < y + height) & (along_x > 0)
                spread(sinks, line, slice_mw / 1000 / volts)

        # Draw each RAM's current from its outline and the cells' from the region and the channels
        if rail in ("VDD", "VSS"):
            for master, x, y, width, height in rams:
                area = (xs > x) & (xs < x + width) & (ys > y) & (ys < y + height) & on_strap
                spread(sinks, area, macro_mw.get(master, 0.0) / 1000 / volts)
            region = (xs > west) & (xs < east) & on_strap
            channels = ((ys < slice_bottom) | (ys > slice_top)) & ~region & on_strap
            spread(sinks, region, cells_mw * (1 - channel_share) / 1000 / volts)
            spread(sinks, channels, cells_mw * channel_share / 1000 / volts)

        drop = solve(along_x, along_y, fixed, sinks)
        worst = np.argmax(np.where(sinks > 0, drop, -1))
        row, column = np.unravel_index(worst, drop.shape)
        drops[rail] = (drop[row, column], xs[row, column], ys[row, column], len(sources.get(rail, [])), loads[rail])
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF of the top, with its grid and macros")
    parser.add_argument("sources", help="sign-off power sources of the top")
    parser.add_argument("--cells-mw", type=float, required=True, help="power of the top's cells on VDD")
    parser.add_argument("--reference", nargs=3, metavar=("DEF", "SOURCES", "CELLS_MW"), required=True,
                        help="a top with the same grid per slice, which sign-off measured")
    parser.add_argument("--measured", nargs=3, required=True, metavar="RAIL=PCT",
                        help="the reference's drop of each rail at its peak, in percent")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the slice and the RAMs")
    parser.add_argument("--slice-mw", type=float, required=True, help="power of each slice on VDD_SW")
    parser.add_argument("--channel-share", type=float, default=1 / 3,
                        help="share of the top's cell power in the channels over the slices")
    parser.add_argument("--macro-mw", nargs="*", default=[], help="RAM power as MASTER=mW")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    sizes = macro_size(args.lef)
    macro_mw = {name: float(mw) for name, mw in (item.split("=") for item in args.macro_mw)}
    measured = {rail: float(pct) for rail, pct in (item.split("=") for item in args.measured)}
    common = (sizes, args.slice_mw)
    options = (args.channel_share, macro_mw, args.volts)

    # Scale each rail's mesh so that the model gives the reference's measured drop
    # The scale stands for the mesh's sheet resistance and for the lower layers
    # that the model leaves out, in the proportions of the reference.
    reference = model_drops(args.reference[0], args.reference[1], *common, float(args.reference[2]), *options)
    scale = {}
    for rail in RAILS:
        model, x, y, points, load = reference[rail]
        scale[rail] = measured[rail] / 100 * args.volts / model
        print(f"  {rail}: {points} source points, {load:.2f} mW, model {model * 1000:.3f} mV at 1 ohm a square at {x:.1f}, {y:.1f} um, "
              f"measured {measured[rail]:.2f}%, scale {scale[rail]:.4f} ohm a square")

    # Estimate the design with those scales
    estimate = model_drops(args.def_file, args.sources, *common, args.cells_mw, *options)
    for rail in RAILS:
        model, x, y, points, load = estimate[rail]
        print(f"  {rail}: {points} source points, {load:.2f} mW, model {model * 1000:.3f} mV at 1 ohm a square at {x:.1f}, {y:.1f} um, "
              f"estimate {100 * model * scale[rail] / args.volts:.2f}% at peak")


if __name__ == "__main__":
    main()
