#!/usr/bin/env python3
"""Static IR drop map of one supply net, as a PNG"""

import argparse
import csv
import struct
import sys
import zlib

BIN_UM = 1.0
PIXELS_PER_BIN = 4


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the worst drop."""
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (230, 220, 0)), (1.0, (220, 0, 0))]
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


def main():
    parser = argparse.ArgumentParser(description="Draw a static IR drop map of one supply net.")
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off ir check")
    parser.add_argument("supply", type=float, help="supply voltage, 0 for a ground net")
    parser.add_argument("png")
    parser.add_argument("--pixels", type=int, default=PIXELS_PER_BIN, help="pixels per micrometre")
    parser.add_argument("--box", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="paint each point as a box of this size in um, for a net whose only points are block pins")
    args = parser.parse_args()

    points = []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = args.supply - voltage if args.supply > 0 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit("no points in " + args.voltages)

    # Keep the worst drop of each bin
    worst = {}
    for x, y, drop in points:
        if args.box:
            half_width, half_height = args.box[0] / 2, args.box[1] / 2
            for column in range(int((x - half_width) / BIN_UM), int((x + half_width) / BIN_UM)):
                for row in range(int((y - half_height) / BIN_UM), int((y + half_height) / BIN_UM)):
                    worst[(column, row)] = max(worst.get((column, row), 0.0), drop)
        else:
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
    width = max(column for column, _ in worst) + 1
    height = max(row for _, row in worst) + 1
    top = max(worst.values()) or 1.0
    worst_x, worst_y, _ = max(points, key=lambda point: point[2])

    # Mark the worst point with a white square
    marker = {(int(worst_x / BIN_UM) + dx, int(worst_y / BIN_UM) + dy) for dx in range(-2, 3) for dy in range(-2, 3)}

    # Draw north up, empty bins black
    rows = []
    for row in range(height - 1, -1, -1):
        pixels = []
        for column in range(width):
            drop = worst.get((column, row))
            if (column, row) in marker:
                rgb = (255, 255, 255)
            elif drop is None:
                rgb = (0, 0, 0)
            else:
                rgb = colour(drop / top)
            pixels.extend(rgb * args.pixels)
        rows.extend([pixels] * args.pixels)
    write_png(args.png, width * args.pixels, height * args.pixels, rows)
    scale = args.supply if args.supply > 0 else 0.7
    print(f"{args.png}: {width} x {height} um, worst drop {top * 1000:.2f} mV "
          f"({100 * top / scale:.2f}%) at {worst_x:.1f}, {worst_y:.1f} um")


if __name__ == "__main__":
    main()
