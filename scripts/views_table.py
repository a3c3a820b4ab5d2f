"""Table of the views readback: worst slack of each port group, database against view, and the coverage of every port."""

import argparse
import collections
import pathlib
import re
import sys

ROLES = ("signoff", "delivered", "database", "view")


def slack(text):
    return None if text == "none" else float(text)


def read_results(folder, cell, mode, corner, problems):
    """{role: {(group, direction, checks, check): slack or None}} of one cell in one mode at one corner."""
    results = {}
    for role in ROLES:
        stem = f"{cell}_{role}_{mode}_{corner}"
        log = folder / f"{stem}.log"
        text = log.read_text() if log.exists() else ""
        if not log.exists() or "exit status" in text:
            tail = " | ".join(text.strip().splitlines()[-3:]) if text else "no log"
            problems.append(f"{cell} {mode} {role} {corner}: session failed: {tail}")
        found = {}
        out = folder / f"{stem}.txt"
        for number, line in enumerate(out.read_text().splitlines() if out.exists() else [], 1):
            fields = line.split()
            try:
                if len(fields) != 5 or fields[3] not in ("setup", "hold"):
                    raise ValueError
                found[tuple(fields[:4])] = slack(fields[4])
            except ValueError:
                problems.append(f"{out.name} line {number}: can't read '{line}'")
        results[role] = found
    return results


def read_ports(path, problems):
    """Lines of a session's port list, by kind."""
    lines = collections.defaultdict(list)
    if not path.exists():
        problems.append(f"{path.name}: missing")
        return lines
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields:
            lines[fields[0]].append(fields[1:])
    return lines


def netlist_ports(path, cell):
    """Port bits of a module in a Verilog netlist."""
    text = path.read_text()
    start = re.search(rf"^module\s+{cell}\b", text, re.M)
    if not start:
        raise ValueError(f"{path.name} has no module {cell}")
    body = text[start.end():text.index("endmodule", start.end())]
    bits = set()
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                bits.add(name)
    return bits


def liberty_arcs(path):
    """{pin: set of timing types} of a Liberty view, combinational for an arc without a type."""
    kinds = collections.defaultdict(list)
    pin = None
    for line in path.read_text().splitlines():
        text = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin = match.group(1)
            kinds[pin]
        elif re.match(r"timing\s*\(\s*\)\s*\{", text) and pin:
            kinds[pin].append("combinational")
        else:
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match and pin and kinds[pin]:
                kinds[pin][-1] = match.group(1)
    return {pin: set(found) for pin, found in kinds.items()}


def arcs_missing(arcs, name, direction, checks):
    """What a port's arcs lack for the checks of its group."""
    kinds = arcs.get(name)
    if kinds is None:
        return "no pin"
    if direction == "output":
        return None if kinds & {"rising_edge", "falling_edge", "combinational"} else "no clock-to-output arc"
    missing = [check for check in (("setup", "hold") if checks == "both" else ("setup",))
               if not any(kind.startswith(check) for kind in kinds)]
    return f"no {' or '.join(missing)} arc" if missing else None


def log_lines(folder, stem, prefixes):
    log = folder / f"{stem}.log"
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


def judge(values, checks, check, tolerance):
    """Verdict and view-database difference of one row."""
    numbers = {role: value for role, value in values.items() if value is not None}
    if check == "hold" and checks == "setup":
        # Hold is a false path on this group: no session may time it.
        return ("ok" if not numbers else "FAIL hold timed in " + ",".join(numbers)), None
    missing = [role for role in ROLES if values[role] is None]
    if missing:
        return "MISSING " + ",".join(missing), None
    difference = values["view"] - values["database"]
    verdict = "ok"
    if abs(difference) > tolerance:
        verdict = "FAIL view"
    if abs(values["delivered"] - values["signoff"]) > tolerance:
        verdict = "FAIL sdc" if verdict == "ok" else verdict + ", sdc"
    return verdict, difference


def coverage(folder, views, cell, modes, corners, groups, clocks, left_out, free, problems, notes):
    """Every port of a level in a group of a mode that times it, a clock, a supply or left out with its reason,
    and the arcs of each such port in the Liberty view of that mode."""
    database = {}
    directions = {}
    timed = collections.defaultdict(set)
    members = collections.defaultdict(set)
    clock_sources = collections.defaultdict(set)
    lef_pins = None
    supplies = {}
    clock_pins = collections.defaultdict(set)
    for mode in modes:
        for corner in corners:
            ports = read_ports(folder / f"{cell}_signoff_{mode}_{corner}.ports", problems)
            for name, direction, setup, hold, in_groups in ports["port"]:
                directions[name] = direction
                if direction in ("power", "ground"):
                    continue
                database.setdefault(name, set())
                setup, hold = slack(setup), slack(hold)
                if setup is not None or hold is not None:
                    timed[mode].add(name)
                for group in in_groups.split(",") if in_groups != "-" else []:
                    members[(mode, group)].add(name)
                    checks = groups[mode].get(group)
                    if checks is None:
                        problems.append(f"{cell} {mode} {corner}: port {name} in unknown group {group}")
                    elif name not in left_out and (setup is None or (checks == "both") != (hold is not None)):
                        problems.append(f"{cell} {mode} {corner}: port {name} of group {group} ({checks}) has "
                                        f"setup {'none' if setup is None else 'timed'}, "
                                        f"hold {'none' if hold is None else 'timed'}")
            # Arcs of the view of this mode and corner
            library = views / cell / f"{cell}_{corner}{'.shift' if mode == 'shift' else ''}.lib"
            arcs = liberty_arcs(library) if library.exists() else {}
            lacking = []
            checked = 0
            for name, direction, setup, hold, in_groups in ports["port"]:
                if in_groups == "-" or name in left_out:
                    continue
                checked += 1
                for group in in_groups.split(","):
                    missing = arcs_missing(arcs, name, direction, groups[mode].get(group, "both"))
                    if missing:
                        lacking.append(f"{name} ({missing})")
            for name in free if mode == "shift" else []:
                missing = arcs_missing(arcs, name, "input", "both")
                if missing:
                    lacking.append(f"{name} ({missing})")
            if lacking:
                problems.append(f"{cell} {mode} {corner}: {library.name} lacks arcs of {len(lacking)} ports, "
                                f"first {', '.join(lacking[:5])}")
            elif corner == corners[-1]:
                notes.append(f"arcs {cell} {mode}: the {checked} ports in groups have the arcs of their checks in "
                             f"every corner's view{''.join(f', {name} setup and hold' for name in free) if mode == 'shift' else ''}")
            for clock, *sources in ports["clock"]:
                clock_sources[mode].update(sources)
            view = read_ports(folder / f"{cell}_view_{mode}_{corner}.ports", problems)
            pins = {fields[0] for fields in view["pin"]}
            if lef_pins is None:
                lef_pins = pins
            elif pins != lef_pins:
                problems.append(f"{cell} {mode} {corner}: the view's pins differ from another session's")
            supplies.update({name: kind for name, kind in view["supply"]})
            clock_pins[mode].update(fields[0] for fields in view["clock_pin"])

    # The same ports in the database, the LEF and the netlist
    signals = set(database)
    if not signals:
        problems.append(f"{cell}: no port list from the database")
        return
    if lef_pins is not None and lef_pins != signals:
        problems.append(f"{cell}: LEF pins and database ports differ: LEF only {sorted(lef_pins - signals)[:5]}, "
                        f"database only {sorted(signals - lef_pins)[:5]}")
    try:
        netlist = netlist_ports(views / cell / f"{cell}.v", cell)
    except (OSError, ValueError) as error:
        problems.append(f"{cell}: can't read the netlist view's ports: {error}")
    else:
        if netlist != signals:
            problems.append(f"{cell}: netlist ports and database ports differ: netlist only {sorted(netlist - signals)[:5]}, "
                            f"database only {sorted(signals - netlist)[:5]}")
    database_supplies = {name: kind for name, kind in directions.items() if kind in ("power", "ground")}
    if database_supplies != supplies:
        problems.append(f"{cell}: supply pins of the LEF {supplies} differ from the database's {database_supplies}")

    # Clocks
    for name in clocks:
        if name not in signals:
            problems.append(f"{cell}: clock port {name} is not a port")
        for mode in modes:
            if name not in clock_sources[mode]:
                problems.append(f"{cell} {mode}: no clock is defined on port {name}")
            if name not in clock_pins[mode]:
                problems.append(f"{cell} {mode}: port {name} is no clock pin of the Liberty view")

    # Groups against timing, mode by mode
    grouped = set()
    for mode in modes:
        in_mode = set().union(*(members[(mode, group)] for group in groups[mode])) if groups[mode] else set()
        for group in groups[mode]:
            if not members[(mode, group)]:
                problems.append(f"{cell} {mode}: group {group} holds no port")
        outside = sorted(timed[mode] - in_mode - set(clocks))
        if outside:
            problems.append(f"{cell} {mode}: {len(outside)} ports are timed but in no group: {' '.join(outside[:8])}")
        grouped |= in_mode & timed[mode]
        notes.append(f"coverage {cell} {mode}: {len(groups[mode])} groups, {len(in_mode & timed[mode])} ports timed "
                     f"in them, {len(timed[mode] - set(clocks))} ports timed in all")

    # Every port somewhere
    for name, reason in left_out.items():
        if name not in signals:
            problems.append(f"{cell}: left-out port {name} is not a port")
        elif name in grouped:
            problems.append(f"{cell}: left-out port {name} is timed in a group")
        notes.append(f"left out {cell} {name}: {reason}")
    uncovered = sorted(signals - grouped - set(clocks) - set(left_out))
    if uncovered:
        problems.append(f"{cell}: {len(uncovered)} ports are in no group of a mode that times them: {' '.join(uncovered[:8])}")
    covered = not uncovered
    notes.append(f"coverage {cell}: {len(signals)} signal ports: {len(grouped)} in groups, {len(clocks)} clocks "
                 f"({' '.join(clocks)}), {len(left_out)} left out; {len(database_supplies)} supply pins; "
                 f"{'every port covered' if covered else f'{len(uncovered)} ports NOT covered'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--folder", type=pathlib.Path, required=True)
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--groups", nargs=3, action="append", default=[], metavar=("CELL", "MODE", "GROUPS"))
    parser.add_argument("--clocks", nargs=2, action="append", default=[], metavar=("CELL", "PORTS"))
    parser.add_argument("--free-ports", default="", help="ports that every shift view must give setup and hold arcs")
    parser.add_argument("--left-out", nargs=3, action="append", default=[], metavar=("CELL", "PORT", "REASON"))
    arguments = parser.parse_args()
    folder = arguments.folder
    tolerance = arguments.tolerance
    corners = arguments.corners.split()
    modes = arguments.modes.split()
    problems = []
    notes = []

    groups = collections.defaultdict(dict)
    for cell, mode, text in arguments.groups:
        fields = text.split()
        if len(fields) % 3:
            problems.append(f"groups of {cell} {mode}: can't read '{text}'")
        for pattern, direction, checks in zip(fields[0::3], fields[1::3], fields[2::3]):
            groups[(cell, mode)][pattern] = checks
    clocks = {cell: ports.split() for cell, ports in arguments.clocks}
    left_out = collections.defaultdict(dict)
    for cell, port, reason in arguments.left_out:
        left_out[cell][port] = reason

    # Views present
    for name in arguments.files.split():
        cell = re.match(r"(dfe_[a-z]+)", name).group(1)
        path = arguments.views / cell / name
        if not path.exists() or path.stat().st_size == 0:
            problems.append(f"view {path} is missing or empty")

    print(f"Views readback of grade {arguments.grade}: worst slack of each port group (ps), tolerance {tolerance:g} ps")
    print("signoff: database with the committed SDC. delivered: database with the written SDC.")
    print("database and view: the boundary constraints, budgets counted from the clock pin.")
    print("checks: both, or setup alone where hold is a false path (its hold row must be none everywhere).\n")
    header = (f"{'cell':9} {'mode':5} {'corner':6} {'ports':16} {'check':5} {'signoff':>8} {'delivered':>9} "
              f"{'database':>8} {'view':>8} {'view-db':>8}  verdict")
    for cell in arguments.cells.split():
        print(header)
        print("-" * len(header))
        for mode in modes:
            configured = groups[(cell, mode)]
            for corner in corners:
                results = read_results(folder, cell, mode, corner, problems)
                keys = sorted(set().union(*results.values()), key=lambda key: (key[1], key[0], key[3] == "hold"))
                reported = {key[0] for key in keys}
                for group in sorted(set(configured) - reported):
                    problems.append(f"{cell} {mode} {corner}: group {group} was not reported")
                for key in keys:
                    values = {role: results[role].get(key) for role in ROLES}
                    absent = [role for role in ROLES if key not in results[role]]
                    verdict, difference = judge(values, key[2], key[3], tolerance)
                    if absent:
                        verdict = "MISSING " + ",".join(absent)
                    if verdict != "ok":
                        problems.append(f"{cell} {mode} {corner} {key[0]} {key[3]}: {verdict}")
                    # A chip that times the block by its view gets no common
                    # clock path credit, so a port budget must hold there
                    # too. Groups checked for setup alone are bounds that
                    # ignore clock latency, which the view counts.
                    if key[2] == "both" and values["view"] is not None and values["view"] < 0:
                        verdict += ", budget"
                        problems.append(f"{cell} {mode} {corner} {key[0]} {key[3]}: budget missed against the view "
                                        f"by {-values['view']:.1f} ps (sign-off "
                                        f"{'none' if values['signoff'] is None else format(values['signoff'], '+.1f')} ps)")
                    cells = [f"{values[role]:8.1f}" if values[role] is not None else f"{'none':>8}" for role in ROLES]
                    shown = "" if difference is None else f"{difference:8.1f}"
                    print(f"{cell:9} {mode:5} {corner:6} {key[0]:16} {key[3]:5} {cells[0]} {cells[1]:>9} {cells[2]} "
                          f"{cells[3]} {shown:>8}  {verdict}")
                notes += log_lines(folder, f"{cell}_view_{mode}_{corner}", ("lef ",))
                notes += [f"{mode} {corner} {line}" for line in
                          log_lines(folder, f"{cell}_database_{mode}_{corner}", ("reference ", "boundary:", "dead ends"))]
        print()

        # Coverage of every port and the views' arcs
        lines = []
        coverage(folder, arguments.views, cell, modes, corners, {mode: groups[(cell, mode)] for mode in modes},
                 clocks.get(cell, []), left_out[cell], arguments.free_ports.split(), problems, lines)
        print("\n".join(lines) + "\n")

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
    problems = list(dict.fromkeys(problems))
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"views readback of grade {arguments.grade}: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
