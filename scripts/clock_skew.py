#!/usr/bin/env python3
"""Skew of clk across the hierarchy, from the flat run's clock arrivals."""

import math
import re
import sys

LIMIT_PS = 100.0
TILES = 12
TILE_PIN = re.compile(r"gen_tiles\[(\d+)\]\.u_tile/")


def read_arrivals(path):
    arrivals = []
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"no arrivals: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: not 'pin early late': {line.strip()}")
        try:
            pin, early, late = fields[0], float(fields[1]), float(fields[2])
        except ValueError:
            sys.exit(f"{path}:{number}: not 'pin early late': {line.strip()}")
        if not (math.isfinite(early) and math.isfinite(late)):
            sys.exit(f"{path}:{number}: {pin} has no clock arrival")
        arrivals.append((pin, early, late))
    return arrivals


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: clock_skew.py CORNER=ARRIVALS ...")
    missed = False
    for argument in sys.argv[1:]:
        corner, _, path = argument.partition("=")
        arrivals = read_arrivals(path)

        # Every tile and the top must be in the file.
        tiles = {int(match.group(1)) for pin, _, _ in arrivals if (match := TILE_PIN.match(pin))}
        top = sum(1 for pin, _, _ in arrivals if not TILE_PIN.match(pin))
        if tiles != set(range(TILES)) or top == 0:
            sys.exit(f"{path}: registers of tiles {sorted(tiles)} and {top} of the top, "
                     f"not every tile and the top")

        # Each side's spread: early arrivals against early, late against late
        early = sorted(arrivals, key=lambda entry: entry[1])
        late = sorted(arrivals, key=lambda entry: entry[2])
        early_spread = early[-1][1] - early[0][1]
        late_spread = late[-1][2] - late[0][2]
        skew = max(early_spread, late_spread)
        met = skew <= LIMIT_PS
        missed |= not met

        print(f"clock skew {corner}: {len(arrivals)} registers of clk ({TILES} tiles, {top} in the top), "
              f"skew {skew:.1f} ps, limit {LIMIT_PS:.0f}  {'ok' if met else 'MISS'}")
        print(f"  late arrivals {late[0][2]:.1f} to {late[-1][2]:.1f} ps ({late_spread:.1f}), "
              f"first {late[0][0]}, last {late[-1][0]}")
        print(f"  early arrivals {early[0][1]:.1f} to {early[-1][1]:.1f} ps ({early_spread:.1f}), "
              f"first {early[0][0]}, last {early[-1][0]}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
