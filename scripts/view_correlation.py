#!/usr/bin/env python3
"""Boundary slacks of the lane on the tile's views against flat timing."""

import os
import sys

CORNERS = ("ss", "ff")


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"no boundary report: {error}")
    table = {}
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}: unparsed line: {line}")
        table[fields[0]] = (float(fields[1]), float(fields[2]))
    if not table:
        sys.exit(f"{path}: no classes")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_correlation.py TOLERANCE_PS CHECKS_FOLDER")
    tolerance = float(sys.argv[1])
    folder = sys.argv[2]
    worst = 0.0
    print(f"{'class':10} {'corner':6} {'setup view':>10} {'flat':>8} {'diff':>6}   {'hold view':>9} {'flat':>8} {'diff':>6}")
    for corner in CORNERS:
        view = read(os.path.join(folder, f"boundary_view_{corner}.txt"))
        flat = read(os.path.join(folder, f"boundary_flat_{corner}.txt"))
        if set(view) != set(flat):
            sys.exit(f"{corner}: the classes differ: {sorted(set(view) ^ set(flat))}")
        for name in view:
            (view_setup, view_hold), (flat_setup, flat_hold) = view[name], flat[name]
            setup_diff, hold_diff = view_setup - flat_setup, view_hold - flat_hold
            worst = max(worst, abs(setup_diff), abs(hold_diff))
            print(f"{name:10} {corner:6} {view_setup:10.1f} {flat_setup:8.1f} {setup_diff:+6.1f}   "
                  f"{view_hold:9.1f} {flat_hold:8.1f} {hold_diff:+6.1f}")
    verdict = "ok" if worst <= tolerance else "MISS"
    print(f"{verdict:4} view correlation: largest difference {worst:.1f} ps, tolerance {tolerance:.1f} ps")
    sys.exit(0 if verdict == "ok" else 1)


if __name__ == "__main__":
    main()
