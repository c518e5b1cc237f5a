#!/usr/bin/env python3
"""Static IR drop map of one supply net, as a PNG"""

import argparse
import csv
import os
import struct
import zlib

BIN_UM = 1.0
PIXELS_PER_BIN = 4
BAR_GAP = 4
BAR_WIDTH = 12
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the top of the scale."""
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (230, 220, 0)), (1.0, (220, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_drops(path, supply, scale):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path} is missing: the maps need the ir check of a whole sign-off run")
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop * scale))
    if not points:
        raise SystemExit("no points in " + path)
    return points


def bin_drops(points, box):
    """Worst drop of each bin, a box's drop painted over its whole outline."""
    worst = {}
    for x, y, drop in points:
        if box:
            half_width, half_height = box[0] / 2, box[1] / 2
            columns = range(int((x - half_width) / BIN_UM), int((x + half_width) / BIN_UM))
            rows = range(int((y - half_height) / BIN_UM), int((y + half_height) / BIN_UM))
            keys = [(column, row) for column in columns for row in rows]
        else:
            keys = [(int(x / BIN_UM), int(y / BIN_UM))]
        for key in keys:
            worst[key] = max(worst.get(key, 0.0), drop)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Draw a static IR drop map of one supply net.")
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off ir check")
    parser.add_argument("supply", type=float, help="supply voltage, 0 for a ground net")
    parser.add_argument("png")
    parser.add_argument("--rail", type=float,
                        help="rail voltage that percentages refer to; the supply unless given, needed for a ground net")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on every drop, such as 1.25 for 1.25 times the measured load")
    parser.add_argument("--limit", type=float,
                        help="top of the colour scale in percent of the rail, with a colour bar; the worst drop if left out")
    parser.add_argument("--pixels", type=int, default=PIXELS_PER_BIN, help="pixels per micrometre")
    parser.add_argument("--box", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="paint each point as a box of this size in um, for a net whose only points are block pins")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="draw at least this area in um, such as the die, so that maps of one level align")
    args = parser.parse_args()
    rail = args.rail if args.rail else args.supply
    if rail <= 0:
        parser.error("a ground net needs --rail")

    # Bin the drops and find the worst point
    points = read_drops(args.voltages, args.supply, args.scale)
    worst = bin_drops(points, args.box)
    width = max(column for column, _ in worst) + 1
    height = max(row for _, row in worst) + 1
    if args.outline:
        width = max(width, int(args.outline[0] / BIN_UM + 0.5))
        height = max(height, int(args.outline[1] / BIN_UM + 0.5))
    worst_x, worst_y, worst_drop = max(points, key=lambda point: point[2])
    top = rail * args.limit / 100 if args.limit else worst_drop or 1.0

    # Mark the worst point with a white square
    marker = {(int(worst_x / BIN_UM) + dx, int(worst_y / BIN_UM) + dy) for dx in range(-2, 3) for dy in range(-2, 3)}

    # Draw north up, empty bins black
    rows = []
    for row in range(height - 1, -1, -1):
        pixels = []
        for column in range(width):
            drop = worst.get((column, row))
            if (column, row) in marker:
                rgb = WHITE
            elif drop is None:
                rgb = BLACK
            else:
                rgb = colour(drop / top)
            pixels.extend(rgb * args.pixels)
        rows.extend([list(pixels) for _ in range(args.pixels)])
    image_width = width * args.pixels
    image_height = height * args.pixels

    # Add the colour bar of a fixed scale, 0 at the bottom, with a white tick at every whole percent
    if args.limit:
        ticks = {round(image_height - 1 - image_height * percent / args.limit)
                 for percent in range(1, int(args.limit) + 1) if percent < args.limit}
        for index, pixels in enumerate(rows):
            fraction = (image_height - 1 - index) / max(image_height - 1, 1)
            rgb = WHITE if index in ticks else colour(fraction)
            pixels.extend(BLACK * BAR_GAP + rgb * BAR_WIDTH)
        image_width += BAR_GAP + BAR_WIDTH

    write_png(args.png, image_width, image_height, rows)
    scale = f" at {args.scale:g} times the load" if args.scale != 1 else ""
    colours = f", colours 0 to {args.limit:g}%" if args.limit else ""
    print(f"{args.png}: {width} x {height} um{colours}")
    print(f"  worst drop{scale}: {100 * worst_drop / rail:.2f}% of {rail:g} V, "
          f"{worst_drop * 1000:.2f} mV, at x = {worst_x:.1f} um, y = {worst_y:.1f} um")


if __name__ == "__main__":
    main()
