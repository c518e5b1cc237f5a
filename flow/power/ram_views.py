#!/usr/bin/env python3
"""RAM Liberty views for sign-off power: the kit's views with zero internal power.

The kit's RAM views carry a placeholder energy of 1.345 pJ on every clock edge,
which sign-off adds to the power that the specification gives each RAM. Each
copy keeps every timing arc, capacitance and leakage value and sets the values
of its internal_power tables to zero, so that a RAM counts with the
specification's figure once.
"""

import re
import sys
from pathlib import Path


def zero_values(match):
    text = match.group(0)
    return re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", "0", text)


def strip_internal_power(text):
    out = []
    position = 0
    tables = 0
    for start in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if start.start() < position:
            continue
        depth = 0
        index = start.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        group = text[start.start():index + 1]
        group, count = re.subn(r"values\s*\((?:[^()]|\\\n)*\)", zero_values, group)
        tables += count
        out.append(text[position:start.start()])
        out.append(group)
        position = index + 1
    out.append(text[position:])
    return "".join(out), tables


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: ram_views.py OUT_DIR KIT_LIB...")
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        text = source.read_text()
        copy, tables = strip_internal_power(text)
        if tables == 0:
            raise SystemExit(f"no internal power tables found in {source}")
        target = out_dir / source.name
        target.write_text(copy)
        print(f"wrote {target}: {tables} internal power tables set to zero")


if __name__ == "__main__":
    main()
