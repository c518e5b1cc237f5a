#!/usr/bin/env python3
"""Fill of the top region between the inner slices."""

import argparse
import sys

from defread import Design, macro_sizes

SLICE = "xsp_slice"
NOT_COUNTED = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF of the top")
    parser.add_argument("lef_files", nargs="+", help="LEFs of the kit's cells, the RAMs and the slice")
    parser.add_argument("--at-most", type=float, required=True, help="highest fill in percent")
    parser.add_argument("--at-least", type=float, default=0.0, help="lowest fill in percent")
    parser.add_argument("--region-width", type=float,
                        help="width that the floorplan gives the region, which the gaps beside it leave out")
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    design = Design(args.def_file)
    sizes = macro_sizes(args.lef_files)
    if SLICE not in sizes:
        print(f"FAIL region: no {SLICE} in the LEFs")
        print("0 passed, 1 failed")
        return 1
    slice_width, slice_height = sizes[SLICE]

    # The region lies between the inner slices, half of them on either side
    slices = sorted((design.um(x), design.um(y), name)
                    for name, master, x, y, _ in design.components if master == SLICE and x is not None)
    if len(slices) < 2 or len(slices) % 2:
        print(f"FAIL region: {len(slices)} placed slices, expected an even number")
        print("0 passed, 1 failed")
        return 1
    west = slices[len(slices) // 2 - 1]
    east = slices[len(slices) // 2]
    span = east[0] - (west[0] + slice_width)
    print(f"{len(slices)} slices, {span:.3f} um from {west[2]} to {east[2]}")
    width = span
    passed = 0
    failed = 0
    if args.region_width is not None:
        width = args.region_width
        ok = span >= width
        print(f"{'PASS' if ok else 'FAIL'} region width: the floorplan's {width:.3f} um between "
              f"the inner slices, {span - width:.3f} um left for the gaps")
        passed += 1 if ok else 0
        failed += 0 if ok else 1
    area = width * slice_height
    print(f"Top region: {width:.3f} um wide, {slice_height:.3f} um high as the slices, {area:.1f} um2")

    # Everything the top places but the slices, the fill, taps and decaps
    cells = 0.0
    macros = 0.0
    missing = set()
    for _, master, x, _, _ in design.components:
        if master == SLICE or master.startswith(NOT_COUNTED) or x is None:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        else:
            cells += width * height
    if missing:
        print(f"FAIL region: no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
        print("0 passed, 1 failed")
        return 1

    fill = 100.0 * (cells + macros) / area
    ok = args.at_least <= fill <= args.at_most
    print(f"Content of the top: {macros:.1f} um2 of RAMs and {cells:.1f} um2 of cells")
    print(f"{'PASS' if ok else 'FAIL'} region fill: {fill:.2f}% of the region "
          f"(from {args.at_least:g}% to {args.at_most:g}%)")
    passed += 1 if ok else 0
    failed += 0 if ok else 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
