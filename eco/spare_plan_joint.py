#!/usr/bin/env python3
"""Places of a level's spare clusters, with the named groups served as one set.

The groups of the top share the mid-array region, so their clusters are
placed together, farthest point first over all of their cells, two for
each group. The spread clusters then go around them as in spare_plan.py.
"""

import argparse
import sys

from spare_plan import distance, farthest_first, read_cells, refine


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spread", type=int, required=True, help="clusters spread over every logic cell")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PREFIX[,PREFIX]",
                        help="two more clusters for the cells whose names start with a prefix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.def_file)
    if not cells:
        sys.exit("spare_plan_joint: no logic cells in " + args.def_file)
    points = [(x, y) for _, x, y in cells]

    # Group clusters as one set
    grouped = []
    names = []
    for group in args.group:
        name, prefixes = group.split("=")
        members = [(x, y) for cell, x, y in cells if cell.startswith(tuple(prefixes.split(",")))]
        if len(members) < 2:
            sys.exit(f"spare_plan_joint: group {name} matches {len(members)} cells")
        grouped += members
        names.append(name)
    plan = []
    if grouped:
        for center in refine(grouped, farthest_first(grouped, 2 * len(names), []), []):
            plan.append(("+".join(names), center))

    # Spread clusters around them
    fixed = [center for _, center in plan]
    spread = refine(points, farthest_first(points, args.spread, fixed), fixed)
    plan += [("spread", center) for center in spread]

    with open(args.out, "w") as out:
        out.write(f"# written by eco/spare_plan_joint.py from {args.def_file}\n")
        for index, (purpose, (x, y)) in enumerate(plan):
            out.write(f"cluster c{index:02d} {x:.3f} {y:.3f} {purpose}\n")
    centers = [c for _, c in plan]
    reach = sorted(min(distance(p, c) for c in centers) for p in points)
    print(f"{len(plan)} clusters for {len(cells)} logic cells; distance from a logic cell to its "
          f"nearest target: largest {reach[-1]:.1f} um, 95% within {reach[int(0.95 * len(reach))]:.1f} um")


if __name__ == "__main__":
    main()
