"""Table of the views readback: worst slack of each port group, database against view."""

import argparse
import pathlib
import re
import sys

ROLES = ("signoff", "delivered", "database", "view")


def read_results(folder, cell, corner, problems):
    """{role: {(group, direction, check): slack}} of one cell at one corner."""
    results = {}
    for role in ROLES:
        log = folder / f"{cell}_{role}_{corner}.log"
        text = log.read_text() if log.exists() else ""
        if not log.exists() or "exit status" in text:
            tail = " | ".join(text.strip().splitlines()[-3:]) if text else "no log"
            problems.append(f"{cell} {role} {corner}: session failed: {tail}")
        found = {}
        out = folder / f"{cell}_{role}_{corner}.txt"
        for number, line in enumerate(out.read_text().splitlines() if out.exists() else [], 1):
            fields = line.split()
            if len(fields) != 4 or fields[2] not in ("setup", "hold"):
                problems.append(f"{out.name} line {number}: can't read '{line}'")
                continue
            try:
                found[tuple(fields[:3])] = float(fields[3])
            except ValueError:
                problems.append(f"{out.name} line {number}: slack '{fields[3]}' is no number")
        results[role] = found
    return results


def log_lines(folder, cell, role, corner, prefixes):
    log = folder / f"{cell}_{role}_{corner}.log"
    if not log.exists():
        return []
    return [line for line in log.read_text().splitlines() if line.startswith(prefixes)]


def spef_difference(first, second):
    """Lines that differ between two SPEF files, and the largest relative difference of their numbers."""
    differing = 0
    largest = 0.0
    with open(first) as one, open(second) as other:
        for left, right in zip(one, other):
            if left == right or left.startswith("*DATE"):
                continue
            differing += 1
            for a, b in zip(left.split(), right.split()):
                try:
                    x, y = float(a), float(b)
                except ValueError:
                    continue
                if x != y:
                    largest = max(largest, abs(x - y) / max(abs(x), abs(y)))
    return differing, largest


def gds_cells(path, names):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    shapes = {}
    for name in names:
        cell = layout.cell(name)
        shapes[name] = None if cell is None else sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return [top.name for top in layout.top_cells()], shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", type=pathlib.Path, required=True)
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--files", required=True)
    arguments = parser.parse_args()
    folder = arguments.folder
    tolerance = arguments.tolerance
    problems = []
    notes = []

    # Views present
    for name in arguments.files.split():
        cell = re.match(r"(dfe_[a-z]+)", name).group(1)
        path = arguments.views / cell / name
        if not path.exists() or path.stat().st_size == 0:
            problems.append(f"view {path} is missing or empty")

    print(f"Views readback, functional mode: worst slack of each port group (ps), tolerance {tolerance:g} ps")
    print("signoff: database with the committed SDC. delivered: database with the written SDC.")
    print("database and view: the boundary constraints, budgets counted from the clock pin.\n")
    header = f"{'cell':9} {'corner':6} {'ports':12} {'check':5} {'signoff':>8} {'delivered':>9} {'database':>8} {'view':>8} {'view-db':>8}  verdict"
    for cell in arguments.cells.split():
        print(header)
        print("-" * len(header))
        for corner in arguments.corners.split():
            results = read_results(folder, cell, corner, problems)
            keys = sorted(set().union(*results.values()), key=lambda key: (key[1], key[0], key[2] == "hold"))
            if not keys:
                problems.append(f"{cell} {corner}: no port group was reported")
            for key in keys:
                values = {role: results[role].get(key) for role in ROLES}
                missing = [role for role, value in values.items() if value is None]
                verdict = "ok"
                difference = None
                if missing:
                    verdict = "MISSING " + ",".join(missing)
                else:
                    difference = values["view"] - values["database"]
                    if abs(difference) > tolerance:
                        verdict = "FAIL view"
                    if abs(values["delivered"] - values["signoff"]) > tolerance:
                        verdict = "FAIL sdc" if verdict == "ok" else verdict + ", sdc"
                if verdict != "ok":
                    problems.append(f"{cell} {corner} {key[0]} {key[2]}: {verdict}")
                cells = [f"{values[role]:8.1f}" if values[role] is not None else f"{'-':>8}" for role in ROLES]
                print(f"{cell:9} {corner:6} {key[0]:12} {key[2]:5} {cells[0]} {cells[1]:>9} {cells[2]} {cells[3]} "
                      f"{difference if difference is None else format(difference, '8.1f')!s:>8}  {verdict}")
            notes += log_lines(folder, cell, "view", corner, ("lef ",))
            notes += log_lines(folder, cell, "database", corner, ("reference ", "boundary:"))
        print()

        # One set of extraction rules
        first = arguments.views / cell / f"{cell}_ss.spef"
        second = arguments.views / cell / f"{cell}_ff.spef"
        if first.exists() and second.exists():
            differing, largest = spef_difference(first, second)
            notes.append(f"spef {cell}: SS and FF from the same rules, {differing} lines differ, "
                         f"largest relative difference {largest:.1e}")

    # Merged layout
    lane_gds = arguments.views / "dfe_lane" / "dfe_lane.gds"
    tile_gds = arguments.views / "dfe_tile" / "dfe_tile.gds"
    if lane_gds.exists() and tile_gds.exists():
        try:
            tops, lane_shapes = gds_cells(lane_gds, ("dfe_lane", "dfe_tile", "fakeram7_256x32"))
            _, tile_shapes = gds_cells(tile_gds, ("dfe_tile",))
        except ImportError as error:
            problems.append(f"gds: klayout can't be loaded ({error})")
        else:
            if tops != ["dfe_lane"]:
                problems.append(f"gds: top cells {tops}, not dfe_lane alone")
            if not lane_shapes["dfe_tile"]:
                problems.append("gds: the lane's layout has no tile layout merged")
            if lane_shapes["fakeram7_256x32"] is None:
                problems.append("gds: the lane's layout has no SRAM cell")
            notes.append(f"gds dfe_lane: tile cell {lane_shapes['dfe_tile']} shapes, SRAM cell "
                         f"{lane_shapes['fakeram7_256x32']} shapes (the PDK has no SRAM layout)")
            if lane_shapes["dfe_tile"] != tile_shapes["dfe_tile"]:
                notes.append(f"warning: the tile in the lane's layout has {lane_shapes['dfe_tile']} shapes, the tile's "
                             f"own layout {tile_shapes['dfe_tile']}: the lane was built on an earlier tile")

    for note in notes:
        print(note)
    print()
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"views readback: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
