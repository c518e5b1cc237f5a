#!/usr/bin/env python3
"""Channel widths of the strip: north and south of each slice, and between neighbouring slices."""

import argparse
import sys

from defread import Design, macro_sizes

LIMIT_UM = 10.0
SLICE = "xsp_slice"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("slice_lef")
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    design = Design(args.def_file)
    width, height = macro_sizes([args.slice_lef])[SLICE]
    slices = sorted((design.um(x), design.um(y), name)
                    for name, master, x, y, _ in design.components if master == SLICE and x is not None)
    if len(slices) < 2 or len(slices) % 2 or design.die is None:
        print(f"FAIL channels: {len(slices)} placed slices, expected an even number")
        print("0 passed, 1 failed")
        return 1
    die_x0, die_y0, die_x1, die_y1 = (design.um(value) for value in design.die)
    print(f"Die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, slice {width:.3f} x {height:.3f} um")

    # North and south channels of each slice
    channels = []
    for x, y, name in slices:
        channels.append((f"{name} north", die_y1 - (y + height)))
        channels.append((f"{name} south", y - die_y0))

    # Gaps between the slices of each side; the widest gap is the top region, not a channel
    gaps = []
    for (x_a, _, name_a), (x_b, _, name_b) in zip(slices, slices[1:]):
        gaps.append((f"{name_a} to {name_b}", x_b - (x_a + width)))
    region = max(gaps, key=lambda gap: gap[1])
    print(f"Top region between the inner slices: {region[1]:.3f} um")
    channels += [gap for gap in gaps if gap is not region]

    passed = 0
    failed = 0
    for name, value in channels:
        ok = 0.0 <= value <= LIMIT_UM
        print(f"{'PASS' if ok else 'FAIL'} channel {name}: {value:.3f} um (at most {LIMIT_UM:.0f} um)")
        passed += 1 if ok else 0
        failed += 0 if ok else 1
    print(f"Widest channel {max(value for _, value in channels):.3f} um")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
