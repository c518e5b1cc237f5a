#!/usr/bin/env python3
# Failing points of an equivalence report

import json
import sys

if len(sys.argv) != 2:
    print("usage: equiv_points.py REPORT.json", file=sys.stderr)
    sys.exit(2)
with open(sys.argv[1]) as handle:
    report = json.load(handle)
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing")
if failing is None or diagnosis.get("undecided", 0):
    print(f"no list of failing points in {sys.argv[1]}", file=sys.stderr)
    sys.exit(2)
if len(failing) != diagnosis.get("failing_found"):
    print(f"{sys.argv[1]} lists {len(failing)} of {diagnosis.get('failing_found')} failing points", file=sys.stderr)
    sys.exit(2)

# Print each point as its register and pin, without the synthesis suffix
for point in failing:
    name, _, pin = point["candidate"].rpartition(":")
    print(f"{name.split('$')[0]} {pin}")
