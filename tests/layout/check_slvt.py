#!/usr/bin/env python3
"""SLVT share of the instances of each level, and of the strip."""

import argparse
import sys

from defread import Design

LIMIT_PERCENT = 25.0
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
SLICE = "xsp_slice"


def judge(name, slvt, total):
    share = 100.0 * slvt / total if total else 100.0
    ok = total > 0 and share <= LIMIT_PERCENT
    print(f"{'PASS' if ok else 'FAIL'} slvt {name}: {slvt} of {total} instances SLVT, "
          f"{share:.2f}% (at most {LIMIT_PERCENT:.0f}%)")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="DEF of each level, the slice first")
    parser.add_argument("--strip", action="store_true",
                        help="count the first DEF once for each slice that the others place, in a strip total")
    args = parser.parse_args()

    # Count each level
    failed = 0
    counts = []
    copies = 0
    for path in args.defs:
        print(f"Reading {path}")
        design = Design(path)
        masters = [master for _, master, _, _, _ in design.components if not master.startswith(PHYSICAL_ONLY)]
        slvt = sum(1 for master in masters if master.endswith("_SL"))
        counts.append((slvt, len(masters)))
        if path != args.defs[0]:
            copies += masters.count(SLICE)
        failed += 0 if judge(path, slvt, len(masters)) else 1
    checks = len(counts)

    # Count the strip, with every copy of the slice
    if args.strip:
        slvt = copies * counts[0][0] + sum(count[0] for count in counts[1:])
        total = copies * counts[0][1] + sum(count[1] for count in counts[1:])
        ok = copies > 0 and judge(f"strip ({copies} slices and the top)", slvt, total)
        if not copies:
            print(f"FAIL slvt strip: no {SLICE} instance in {', '.join(args.defs[1:]) or 'a top DEF'}")
        failed += 0 if ok else 1
        checks += 1
    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
