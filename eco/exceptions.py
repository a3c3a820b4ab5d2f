#!/usr/bin/env python3
"""Writes the ECO's frozen exceptions for sign-off from the ECO stage's report."""

import sys

report, out = sys.argv[1], sys.argv[2]
removed, registers = [], []
for line in open(report):
    words = line.split()
    if line.startswith("  removed "):
        removed.append(words[1].replace("\\", ""))
    elif line.startswith("  added ") and words[2].startswith("SDFH"):
        registers.append(words[1].replace("\\", ""))
if not removed or not registers:
    raise SystemExit(f"exceptions: {report} lists {len(removed)} removed cells and {len(registers)} new registers")

with open(out, "w") as handle:
    handle.write("# Written by eco/exceptions.py from the ECO stage's report (make eco-exceptions).\n")
    handle.write(f"# {len(removed)} gates of the old cones, removed once nothing read them, and\n")
    handle.write(f"# {len(registers)} new registers, added as sinks on the clock tree's leaves.\n")
    handle.write("[frozen]\n")
    handle.write('reason = "the gates of the changed registers\' old fan-in cones are removed once no pin reads them, '
                 'and the new HIST_INTERVAL flops are added as sinks on existing leaves of the clock tree"\n')
    handle.write("except = [\n")
    for name in sorted(registers) + sorted(removed):
        handle.write(f'    "{name}",\n')
    handle.write("]\n")
print(f"exceptions: {len(removed)} removed cells, {len(registers)} new registers")
