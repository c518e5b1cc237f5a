#!/usr/bin/env python3
"""Path classes of violating endpoints

Reads the endpoint list that flow/timing/endpoints.tcl writes (level, mode,
corner, kind, slack, startpoint, endpoint) and prints one table row for each
class and level: the worst setup slack and the number of distinct failing
endpoints over every mode and corner, then the worst hold slack of each level.
A crossing bound is listed with its worst slack even where it is met. A failing
endpoint that no class takes fails the script.
"""
import collections
import re
import sys

SLICE_PREFIX = re.compile(r"^u_slice[0-9]+/")

# Classes by endpoint, in order; the first match wins
ENDPOINT_CLASSES = [
    ("bank read-add-write", re.compile(r"u_accumulate\.u_bank_p[0-3]\.u_ram/wd_in|u_status\.overflow")),
    ("butterfly", re.compile(r"g_butterfly\[[0-9]+\]\.u_butterfly\.")),
    ("separation", re.compile(r"u_operand\.")),
    ("dump adder", re.compile(r"^u_dump\.")),
    ("window multiply", re.compile(r"^u_condition\.u_weight_(am|pm)\.")),
    ("conditioning", re.compile(r"^u_condition\.")),
    ("CORDIC", re.compile(r"^u_cordic\.")),
]

BOUND_NAMES = {
    "request": "crossing: request flag",
    "access": "crossing: held access",
    "done": "crossing: done flag",
    "read_data": "crossing: held read data",
    "power_request": "crossing: power request",
    "pwr_ack": "pwr_ack bound",
    "reset": "reset bound",
}


def is_port(name):
    return "/" not in name and "." not in name and "$" not in name


# Endpoints of the crossing bounds, by the bound's name
BOUND_ENDPOINTS = [
    ("pwr_ack", re.compile(r"^u_power\.u_ack_sync\.stage1")),
    ("request", re.compile(r"^u_reg_core\.u_request_sync\.stage1")),
    ("access", re.compile(r"^u_reg_core\.(write_q|addr_q|wdata_q)")),
    ("done", re.compile(r"^u_reg_host\.u_done_sync\.stage1")),
    ("read_data", re.compile(r"^u_reg_host\.reg_rdata")),
    ("power_request", re.compile(r"^u_pwr_req_sync\.stage1")),
    ("reset", re.compile(r"^u_rst_\w+_sync\.u_stage\d/RESETN")),
]


def classify(level, kind, start, end):
    if kind.startswith("bound_"):
        return BOUND_NAMES[kind[len("bound_"):]]
    for bound, pattern in BOUND_ENDPOINTS:
        if not pattern.search(end):
            continue
        if bound == "access" and not start.startswith("u_reg_host"):
            continue
        if bound == "read_data" and not start.startswith("u_reg_core"):
            continue
        return BOUND_NAMES[bound]
    if start.startswith("u_rst_core_sync") or start.startswith("u_rst_reg_sync"):
        return "reset fan-out"
    if re.match(r"scan_(in|out)\[", end) or re.match(r"scan_(in|out)\[", start):
        return "scan ports"
    if level == "slice" and (is_port(start) or is_port(end)):
        return "slice boundary"
    if level == "flat" and bool(SLICE_PREFIX.match(start)) != bool(SLICE_PREFIX.match(end)):
        return "slice boundary"
    if level == "top" and (start.startswith("u_slice") or end.startswith("u_slice")):
        return "slice boundary"
    inner = SLICE_PREFIX.sub("", end)
    for name, pattern in ENDPOINT_CLASSES:
        if pattern.search(inner):
            return name
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: classes.py ENDPOINTS.tsv")
    worst = {}
    failing = collections.defaultdict(set)
    hold = {}
    unknown = []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"FAIL line {number} of {sys.argv[1]} is not an endpoint row: {line.strip()}")
            level, mode, corner, kind, slack, start, end = fields
            slack = float(slack)

            # Hold counts by level
            if kind == "hold":
                hold[level] = min(hold.get(level, slack), slack)
                if slack < 0:
                    failing[("hold", level)].add(end)
                continue

            # Setup and the bounds count by class
            name = classify(level, kind, start, end)
            if name is None:
                if slack < 0:
                    unknown.append(f"{level} {mode} {corner} {kind} {slack} {start} -> {end}")
                name = "other"
            key = (name, level)
            worst[key] = min(worst.get(key, slack), slack)
            if slack < 0:
                failing[key].add(end)

    # Print the table, classes in order of their worst slack, then hold
    print(".. Written by flow/timing/classes.py from the endpoint lists of flow/timing/run_endpoints.sh")
    print()
    rule = "=========================== ======= ===== ========== ======="
    print(rule)
    print("Class                       Level   Check Worst (ps) Failing")
    print(rule)
    for key in sorted(worst, key=lambda key: (worst[key], key)):
        name, level = key
        print(f"{name:<27} {level:<7} setup {worst[key]:>10.1f} {len(failing[key]):>7}")
    for level in sorted(hold):
        print(f"{'every endpoint':<27} {level:<7} hold  {hold[level]:>10.1f} {len(failing[('hold', level)]):>7}")
    print(rule)
    if unknown:
        for row in unknown[:20]:
            print(f"FAIL no class for {row}")
        print(f"FAIL {len(unknown)} failing endpoints have no class")
        sys.exit(1)


if __name__ == "__main__":
    main()
