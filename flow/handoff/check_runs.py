#!/usr/bin/env python3
"""Sign-off runs behind the hand-off"""

import datetime
import hashlib
import json
import os
import re
import sys

# Sources whose change alters a layout; the testbench and its cases do not
LAYOUT_SOURCES = ("rtl/", "flow/")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_level(build, level):
    """Print what the level's last whole run holds, and return its FAIL lines."""
    run = os.path.join(build, "signoff", level)
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        return [f"FAIL {level}: no sign-off report {report_path}; run make signoff"]
    with open(report_path) as handle:
        report = json.load(handle)
    when = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
    left_out = ", ".join(report.get("not_run", [])) or "none"
    print(f"{level}: sign-off run of {when:%Y-%m-%d %H:%M} UTC in {run}, SIGNOFF {report['verdict']}, "
          f"{len(report['checks'])} checks, left out: {left_out}")
    failures = []

    # Take every rail of the ir check and its voltages
    ir = report["checks"].get("ir", {})
    rails = [item["name"].split("/", 1)[1] for item in ir.get("items", []) if item["name"].startswith("drop/")]
    if not rails:
        failures.append(f"FAIL {level}: the sign-off run has no IR result (ir is {ir.get('status', 'missing')})")
    for rail in rails:
        voltages = os.path.join(run, "ir", f"{rail}.voltage.csv")
        if not os.path.isfile(voltages):
            failures.append(f"FAIL {level}: {voltages} is missing")
    for item in ir.get("items", []):
        print(f"  ir {item['name']}: {item['status']}, {item['text']}")

    # Compare the routed DEF and the layout's sources with what the run read
    for path, recorded in sorted(report["inputs"].items()):
        if path == f"build/{re.sub(r'_[0-9]+$', '', level)}/6_final.def":
            current = os.path.join(build, path[len("build/"):])
            if not os.path.isfile(current):
                failures.append(f"FAIL {level}: {current} is missing")
            elif digest(current) != recorded:
                failures.append(f"FAIL {level}: {current} is not the DEF that the sign-off run read")
            else:
                print(f"  {current} is the DEF that the run read")
        elif path.startswith(LAYOUT_SOURCES):
            if not os.path.isfile(path) or digest(path) != recorded:
                failures.append(f"FAIL {level}: {path} has changed since the sign-off run")
    return failures


def main():
    # A level's run lies in BUILD/signoff, or in OTHER_BUILD/signoff where it
    # is given as OTHER_BUILD:LEVEL, as a derivative gives its slice's
    if len(sys.argv) < 3:
        raise SystemExit("usage: check_runs.py BUILD [OTHER_BUILD:]LEVEL...")
    failures = []
    for run in sys.argv[2:]:
        build, level = run.rsplit(":", 1) if ":" in run else (sys.argv[1], run)
        failures += check_level(build, level)
    for line in failures:
        print(line)
    if failures:
        raise SystemExit(f"{len(failures)} problems with the sign-off runs: make signoff runs every level whole")
    print("sign-off runs: every rail has its voltages, on the DEF that is handed off")


if __name__ == "__main__":
    main()
