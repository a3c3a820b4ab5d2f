#!/usr/bin/env python3
"""Floorplan targets of both levels, from the layout checks' reports."""

import re
import sys
from pathlib import Path

import pin_order_doc

# (report, line name, what the target is called here)
TARGETS = [
    ("lane", "outline", "outline, 3.5:1 to 4.5:1"),
    ("lane", "channels", "plain channels"),
    ("tile", "utilization", "tile utilization"),
    ("tile", "pin_sides", "tile pin sides"),
    ("lane", "pin_sides", "lane pin sides"),
    ("lane", "pin_order", "lane pin order"),
    ("tile", "scan_chains", "tile scan chains"),
    ("lane", "scan_chains", "lane scan chains"),
]
LINE = re.compile(r"^(ok|MISS)\s+(\w+)\s+(.*)$")


def read_report(path, complete):
    lines = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"no report: {error}")
    if complete and not re.search(r"^LAYOUT CHECK (PASSED|FAILED)", text, re.MULTILINE):
        sys.exit(f"{path}: the layout check did not run to its end")
    for line in text.splitlines():
        match = LINE.match(line)
        if match:
            lines[match.group(2)] = (match.group(1), match.group(3))
    return lines


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: layout_targets.py TILE_CHECK LANE_CHECK TILE_UTILIZATION PIN_TABLE PIN_DOCUMENT")
    reports = {"tile": read_report(sys.argv[1], True), "lane": read_report(sys.argv[2], True)}

    # The layout check counts fill and decaps into the tile's utilization,
    # which a routed tile holds, so that figure comes from our own count.
    utilization = read_report(sys.argv[3], False)
    if "utilization" not in utilization:
        sys.exit(f"{sys.argv[3]} has no line utilization")
    reports["tile"]["utilization"] = utilization["utilization"]

    missed = 0
    for level, name, target in TARGETS:
        if name not in reports[level]:
            sys.exit(f"the {level} report has no line {name}")
        verdict, figure = reports[level][name]
        print(f"{verdict:4} {target:30} {figure}")
        missed += verdict != "ok"

    # The integration notes' pin order, as written from the table
    table, section = sys.argv[4], sys.argv[5]
    try:
        agrees = Path(section).read_text() == pin_order_doc.document(pin_order_doc.read_table(table), table)
    except (OSError, ValueError) as error:
        sys.exit(f"pin order document: {error}")
    if agrees:
        figure = f"{section} as written from {table}"
    else:
        figure = f"{section} differs from what {table} gives (make pin-order-lane)"
    print(f"{'ok' if agrees else 'MISS':4} {'lane pin order document':30} {figure}")
    missed += not agrees
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
