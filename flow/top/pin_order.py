#!/usr/bin/env python3
"""Pin order of the strip's edges"""

import re
import sys

TOLERANCE_UM = 0.001
NEIGHBOURS = (("north", "receiver front end"), ("south", "control subsystem"))

# DEF orientation as the image of a pin shape's offset (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Signal pins of a DEF as {name: (direction, [(layer, rectangle in um)])}, and the die in um."""
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            inside = inside or line.startswith("PINS ")
            if inside or line.startswith(("DESIGN ", "UNITS", "DIEAREA")):
                lines.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(lines)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    for block in re.split(r"\n\s*- ", text.split("\nPINS", 1)[1])[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place:
            raise SystemExit(f"FAIL {name} has no place in {path}")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, *corners in re.findall(r"\+ LAYER (\w+)(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                                          r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x1, y1, x2, y2 = (int(value) for value in corners)
            ends = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
            xs = [origin_x + x for x, _ in ends]
            ys = [origin_y + y for _, y in ends]
            shapes.append((layer, (min(xs) / units - die[0], min(ys) / units - die[1],
                                   max(xs) / units - die[0], max(ys) / units - die[1])))
        pins[name] = (direction, shapes)
    design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    return pins, (0.0, 0.0, die[2] - die[0], die[3] - die[1]), design


def read_lef(path):
    """Signal pins of the one macro of a LEF, in the form of read_def."""
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                name, direction, use, layer, shapes = words[1], None, "SIGNAL", None, []
            elif name is None:
                continue
            elif words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(float(value) for value in words[-4:])))
            elif words == ["END", name]:
                if use not in ("POWER", "GROUND"):
                    pins[name] = (direction, shapes)
                name = None
    return pins


def compare(def_pins, lef_pins):
    """FAIL lines for every way in which the LEF differs from the DEF."""
    failures = []
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"FAIL {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"FAIL {name}: in the LEF, not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        (def_direction, def_shapes), (lef_direction, lef_shapes) = def_pins[name], lef_pins[name]
        if def_direction != lef_direction:
            failures.append(f"FAIL {name}: direction {def_direction} in the DEF, {lef_direction} in the LEF")
        def_layers = sorted(layer for layer, _ in def_shapes)
        lef_layers = sorted(layer for layer, _ in lef_shapes)
        if def_layers != lef_layers:
            failures.append(f"FAIL {name}: layer {' '.join(def_layers)} in the DEF, {' '.join(lef_layers)} in the LEF")
            continue
        for (layer, def_box), (_, lef_box) in zip(sorted(def_shapes), sorted(lef_shapes)):
            if max(abs(a - b) for a, b in zip(def_box, lef_box)) > TOLERANCE_UM + 1e-9:
                failures.append(f"FAIL {name}: {layer} rectangle at {format_box(def_box)} in the DEF, "
                                f"{format_box(lef_box)} in the LEF")
    return failures


def format_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def edge_of(shapes, die):
    """The die edge that every shape of a pin touches, or None."""
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        touched = {edge for edge, hit in (("south", y1 <= die[1] + TOLERANCE_UM), ("north", y2 >= die[3] - TOLERANCE_UM),
                                          ("west", x1 <= die[0] + TOLERANCE_UM), ("east", x2 >= die[2] - TOLERANCE_UM))
                   if hit}
        edges.add(touched.pop() if len(touched) == 1 else None)
    return edges.pop() if len(edges) == 1 else None


def write_page(path, rows, design, intro=None):
    """Write the page of (edge, x, name, direction, layer) rows, with the standard intro unless one is given."""
    title = "Pin order" if design == "xsp_top" else f"Pin order of {design}"
    if intro is None:
        intro = f"This page is written by ``flow/top/pin_order.py`` from the routed DEF of ``{design}`` " \
                "and is not edited by hand."
    out = [title, "=" * len(title), "", intro, ""]
    header = ("Edge", "Order west to east", "Pin", "Direction", "Layer", "X position (um)")
    for edge, neighbour in NEIGHBOURS:
        ordered = sorted((row for row in rows if row[0] == edge), key=lambda row: (row[1], row[2]))
        cells = [(edge, str(order), f"``{name}``", direction.lower(), layer, f"{x:.3f}")
                 for order, (_, x, name, direction, layer) in enumerate(ordered, 1)]
        widths = [max(len(row[column]) for row in [header] + cells) for column in range(len(header))]
        rule = "   " + "  ".join("=" * width for width in widths)
        out += [f".. table:: {edge.capitalize()} edge, facing the {neighbour}", "", rule,
                "   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        out += ["   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
        out += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: pin_order.py FINAL.def STRIP.lef OUT.rst")
    def_path, lef_path, page_path = sys.argv[1:]

    # Compare every signal pin of the DEF with the LEF
    def_pins, die, design = read_def(def_path)
    lef_pins = read_lef(lef_path)
    failures = compare(def_pins, lef_pins)
    print(f"checked {len(def_pins)} signal pins of {def_path} against the {len(lef_pins)} of {lef_path}: "
          f"names, direction, layer and rectangle within {TOLERANCE_UM * 1000:g} nm")

    # Sort the pins onto the north and south edges
    rows = []
    for name, (direction, shapes) in def_pins.items():
        edge = edge_of(shapes, die)
        if edge not in ("north", "south"):
            failures.append(f"FAIL {name}: not on the north or south edge")
            continue
        x = sum((box[0] + box[2]) / 2 for _, box in shapes) / len(shapes)
        rows.append((edge, x, name, direction, "/".join(sorted({layer for layer, _ in shapes}))))

    for line in failures:
        print(line)
    if failures:
        raise SystemExit(f"{len(failures)} mismatches, no page written")
    write_page(page_path, rows, design)
    for edge, neighbour in NEIGHBOURS:
        print(f"{edge}: {sum(row[0] == edge for row in rows)} pins for the {neighbour}")
    print(f"wrote {page_path}")


if __name__ == "__main__":
    main()
