#!/usr/bin/env python3
"""Places of the spare clusters of one level, from its routed DEF.

Clusters spread by farthest-point selection over the level's logic cells,
so that the largest distance from a logic cell to its nearest cluster is
as small as that count allows. Named groups of cells can ask for two
clusters of their own, placed the same way over the group's cells.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.S):
        name, master, rest = match.groups()
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            yield name.replace("\\", ""), master, int(place.group(1)) / units, int(place.group(2)) / units


def read_cells(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.S):
        name, master, rest = match.groups()
        if PHYSICAL.match(master) or not master.endswith(("_R", "_L", "_SL")) or name.startswith("spare_"):
            continue
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            cells.append((name.replace("\\", ""), int(place.group(1)) / units, int(place.group(2)) / units))
    return cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def farthest_first(points, count, fixed):
    if fixed:
        nearest = [min(distance(p, c) for c in fixed) for p in points]
        centers = []
    else:
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        first = min(points, key=lambda p: distance(p, middle))
        centers = [first]
        nearest = [distance(p, first) for p in points]
    while len(centers) < count:
        index = max(range(len(points)), key=nearest.__getitem__)
        centers.append(points[index])
        nearest = [min(d, distance(p, points[index])) for d, p in zip(nearest, points)]
    return centers


def reach(points, centers):
    return max(min(distance(p, c) for c in centers) for p in points)


def refine(points, centers, fixed, rounds=60):
    """Moves each free center to the middle of the cells nearest to it, in
    the rotated frame where a Manhattan ball is a square, and onto the
    nearest of those cells. The best round is kept."""
    best = current = list(centers)
    best_reach = reach(points, fixed + best)
    for _ in range(rounds):
        every = fixed + current
        members = [[] for _ in every]
        for p in points:
            members[min(range(len(every)), key=lambda i: distance(p, every[i]))].append(p)
        moved = []
        for index, center in enumerate(current):
            group = members[len(fixed) + index]
            if not group:
                moved.append(center)
                continue
            u = [x + y for x, y in group]
            v = [x - y for x, y in group]
            middle_u = (min(u) + max(u)) / 2
            middle_v = (min(v) + max(v)) / 2
            target = ((middle_u + middle_v) / 2, (middle_u - middle_v) / 2)
            moved.append(min(group, key=lambda p: distance(p, target)))
        if moved == current:
            break
        current = moved
        moved_reach = reach(points, fixed + moved)
        if moved_reach < best_reach:
            best, best_reach = moved, moved_reach
    return best


def measure(args):
    """Distance from every logic cell of the placed level to its nearest
    spare cluster (the mean place of the cluster's cells)."""
    places = {}
    for name, _, x, y in read_components(args.def_file):
        match = re.match(r"spare_(c\d+)_", name)
        if match:
            places.setdefault(match.group(1), []).append((x, y))
    if not places:
        sys.exit("spare_plan: the layout holds no spare cells")
    clusters = [(sum(p[0] for p in v) / len(v), sum(p[1] for p in v) / len(v)) for v in places.values()]
    cells = read_cells(args.def_file)
    misses = 0
    sets = [("every logic cell", "", args.limit)]
    for group in args.group:
        name, prefixes = group.split("=")
        sets.append((name, tuple(prefixes.split(",")), args.group_limit))
    for name, prefixes, limit in sets:
        members = [(x, y) for cell, x, y in cells if cell.startswith(prefixes)]
        if not members:
            sys.exit(f"spare_plan: {name} matches no cell")
        reach = sorted(min(distance(p, c) for c in clusters) for p in members)
        verdict = "ok" if reach[-1] <= limit else "OVER"
        misses += verdict != "ok"
        print(f"{name}: {len(members)} cells, largest distance {reach[-1]:.1f} um (limit {limit:g}), "
              f"95% within {reach[int(0.95 * len(reach))]:.1f} um, {verdict}")
    print(f"{len(clusters)} clusters, {sum(len(v) for v in places.values())} spare cells")
    if misses:
        print("SPARE REACH FAILED")
        sys.exit(1)
    print("SPARE REACH PASSED")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spread", type=int, help="clusters spread over every logic cell")
    parser.add_argument("--measure", action="store_true", help="measure the placed spares' reach instead")
    parser.add_argument("--limit", type=float, help="largest distance allowed to any logic cell (um)")
    parser.add_argument("--group-limit", type=float, help="largest distance allowed to a group's cells (um)")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PREFIX[,PREFIX]",
                        help="two more clusters among the cells whose names start with a prefix")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.measure:
        measure(args)
        return
    if args.spread is None or args.out is None:
        sys.exit("spare_plan: a plan needs --spread and --out")

    cells = read_cells(args.def_file)
    if not cells:
        sys.exit("spare_plan: no logic cells in " + args.def_file)
    points = [(x, y) for _, x, y in cells]

    # Group clusters first, on a cell of the group each, and the spread
    # clusters around them
    plan = []
    for group in args.group:
        name, prefixes = group.split("=")
        members = [(x, y) for cell, x, y in cells if cell.startswith(tuple(prefixes.split(",")))]
        if len(members) < 2:
            sys.exit(f"spare_plan: group {name} matches {len(members)} cells")
        for center in refine(members, farthest_first(members, 2, []), []):
            plan.append((name, center))
    fixed = [center for _, center in plan]
    spread = refine(points, farthest_first(points, args.spread, fixed), fixed)
    plan += [("spread", center) for center in spread]

    with open(args.out, "w") as out:
        out.write(f"# written by eco/spare_plan.py from {args.def_file}\n")
        for index, (purpose, (x, y)) in enumerate(plan):
            out.write(f"cluster c{index:02d} {x:.3f} {y:.3f} {purpose}\n")
    centers = [c for _, c in plan]
    reach = sorted(min(distance(p, c) for c in centers) for p in points)
    print(f"{len(plan)} clusters for {len(cells)} logic cells; distance from a logic cell to its "
          f"nearest target: largest {reach[-1]:.1f} um, 95% within {reach[int(0.95 * len(reach))]:.1f} um")


if __name__ == "__main__":
    main()
