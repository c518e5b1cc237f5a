#!/usr/bin/env python3
"""Slices merged into the top's GDS"""

import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell):
    """Shapes of a cell and of every cell below it, by cell, layer and datatype."""
    counts = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        below = layout.cell(index)
        for layer in layout.layer_indexes():
            size = below.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                key = (below.name, info.layer, info.datatype)
                counts[key] = counts.get(key, 0) + size
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check that the top's GDS holds the slice's own layout")
    parser.add_argument("top_gds")
    parser.add_argument("slice_gds")
    parser.add_argument("--slices", type=int, required=True, help="slice instances that the top's netlist has")
    arguments = parser.parse_args()

    top_layout = db.Layout()
    top_layout.read(arguments.top_gds)
    slice_layout = db.Layout()
    slice_layout.read(arguments.slice_gds)
    top = top_layout.top_cell()
    slice_top = slice_layout.top_cell()
    print(f"{arguments.top_gds}: top cell {top.name}, {top_layout.cells()} cells")
    print(f"{arguments.slice_gds}: top cell {slice_top.name}, {slice_layout.cells()} cells")
    failed = 0

    # Every slice of the netlist placed as the slice's cell
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == slice_top.name)
    if placed != arguments.slices:
        print(f"FAIL {top.name} places {placed} instances of {slice_top.name}, its netlist has {arguments.slices}")
        failed += 1
    else:
        print(f"PASS {top.name} places {placed} instances of {slice_top.name}")

    # The slice's cell with the shapes of the slice's own GDS, and every cell below it with
    # at least those. The kit's cells that both levels use are merged into one cell.
    merged = top_layout.cell(slice_top.name)
    expected = shape_counts(slice_layout, slice_top)
    found = shape_counts(top_layout, merged) if merged else {}
    missing = {key: count for key, count in expected.items()
               if found.get(key, 0) < count or (key[0] == slice_top.name and found.get(key, 0) != count)}
    extra = {key: count for key, count in found.items() if key[0] == slice_top.name and key not in expected}
    for (cell, layer, datatype), count in sorted(missing.items())[:10]:
        print(f"FAIL {cell} layer {layer}/{datatype}: {found.get((cell, layer, datatype), 0)} shapes in the top's GDS, "
              f"{count} in the slice's")
    for (cell, layer, datatype), count in sorted(extra.items())[:10]:
        print(f"FAIL {cell} layer {layer}/{datatype}: {count} shapes in the top's GDS that the slice's has not")
    if missing or extra:
        failed += 1
    else:
        print(f"PASS {slice_top.name}: {sum(expected.values())} shapes in {len({key[0] for key in expected})} cells, "
              f"as in the slice's GDS")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
