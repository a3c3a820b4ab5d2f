#!/usr/bin/env python3
"""Distance from the logic cells of a placed level to the nearest spare of each kind."""

import argparse
import re
import sys

from spare_plan import PHYSICAL, distance, read_components

KINDS = ("sdfh", "nand2", "nor2", "aoi22", "oai22", "xor2", "inv", "buf", "hold", "tiehi", "tielo")
SPARE_NAME = re.compile(r"^spare_c\d+_([a-z0-9]+?)(?:_[01])?$")
TIE = re.compile(r"^TIE(HI|LO)")


def refuse(message):
    print(f"spare_reach: {message}")
    print("reach FAIL")
    sys.exit(1)


def read_level(path):
    cells = []
    spares = {kind: [] for kind in KINDS}
    for name, master, x, y in read_components(path):
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match or match.group(1) not in spares:
                refuse(f"{name} is not a spare of a known kind")
            spares[match.group(1)].append((name, x, y))
        elif master.endswith(("_R", "_L", "_SL")) and not PHYSICAL.match(master) and not TIE.match(master):
            cells.append((name, x, y))
    return cells, spares


def farthest(cells, places):
    worst = (-1.0, None, None)
    for name, x, y in cells:
        reach, spare = min((distance((x, y), (px, py)), spare) for spare, px, py in places)
        if reach > worst[0]:
            worst = (reach, name, spare)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed to any logic cell (um)")
    parser.add_argument("--group-limit", type=float, help="largest distance allowed to a group's cells (um)")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PREFIX[,PREFIX]",
                        help="cells whose names start with a prefix, held to --group-limit")
    args = parser.parse_args()
    if args.group and args.group_limit is None:
        parser.error("--group needs --group-limit")

    cells, spares = read_level(args.def_file)
    if not cells:
        refuse(f"no logic cells in {args.def_file}")
    missing = [kind for kind in KINDS if not spares[kind]]
    if missing:
        refuse(f"no spare of kind {', '.join(missing)} in {args.def_file}")

    # Sets of cells and their limits
    sets = [("every logic cell", cells, args.limit)]
    for group in args.group:
        name, _, prefixes = group.partition("=")
        members = [cell for cell in cells if cell[0].startswith(tuple(prefixes.split(",")))]
        if not prefixes or not members:
            refuse(f"group {name} matches no logic cell")
        sets.append((name, members, args.group_limit))

    # Largest distance of each kind
    # Places are the cells' placement points (lower-left corners), as in the
    # cluster check of spare_plan.py.
    failures = []
    for name, members, limit in sets:
        print(f"{name}: {len(members)} cells, limit {limit:g} um")
        for kind in KINDS:
            reach, cell, spare = farthest(members, spares[kind])
            verdict = "ok" if reach <= limit else "OVER"
            print(f"  {kind:6s} {reach:6.1f} um  {cell}  nearest {spare}  {verdict}")
            if verdict != "ok":
                failures.append(f"{name}: {kind} is {reach:.1f} um from {cell} (nearest {spare}), over {limit:g} um")
    print(f"{sum(len(places) for places in spares.values())} spare cells of {len(KINDS)} kinds")

    for failure in failures:
        print(f"spare_reach: {failure}")
    print("reach FAIL" if failures else "reach PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
