#!/usr/bin/env python3
"""Combined static IR drop of both levels"""

import json
import re
import sys

SCALE = 1.25
LIMIT_PCT = 3.0

# Each level's share of the limit at the measured peak, which its own sign-off
# run judges
SHARE_PCT = {"slice": 0.4, "top": 2.0}

# The slice's own nets and the top's nets that feed them
SLICE_TO_TOP = {"VDD": "VDD_SW", "VSS": "VSS"}


def drops(path, level):
    """Read the drop of each supply net from a sign-off report, with the
    items that its run did not pass at the level's share."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise SystemExit(f"FAIL no sign-off report: {error}")
    check = report["checks"].get("ir")
    if not check or not check.get("items"):
        raise SystemExit(f"FAIL no ir check in {path}")
    result = {}
    faults = []
    for item in check["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"\s*([0-9.eE+-]+) % \(at most ([0-9.]+)\)", item["text"])
        if not match or not value:
            raise SystemExit(f"FAIL unparsed ir item in {path}: {item}")
        result[match.group(1)] = float(value.group(1))
        if item.get("status") != "pass" or float(value.group(2)) != SHARE_PCT[level]:
            faults.append(f"FAIL {level} {match.group(1)}: {item['text']}, {item.get('status')} in {path}, "
                          f"where the {level}'s share is {SHARE_PCT[level]} %")
    return result, faults


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: combined_ir.py SLICE_REPORT TOP_REPORT")
    slice_drops, slice_faults = drops(sys.argv[1], "slice")
    top_drops, top_faults = drops(sys.argv[2], "top")
    print(f"slice: {slice_drops}")
    print(f"top: {top_drops}")

    # Add the slice's drop to the top's on the rail that feeds it
    combined = dict(top_drops)
    for net, drop in slice_drops.items():
        rail = SLICE_TO_TOP.get(net)
        if rail is None or rail not in combined:
            raise SystemExit(f"FAIL slice net {net} has no rail in the top's report")
        combined[rail] += drop

    passed = 0
    failed = 0
    for fault in slice_faults + top_faults:
        print(fault)
        failed += 1
    for rail in sorted(combined):
        scaled = combined[rail] * SCALE
        verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
        print(f"{verdict} {rail}: {combined[rail]:.3f} % at the measured peak, "
              f"{scaled:.3f} % at {SCALE} times peak (at most {LIMIT_PCT})")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
