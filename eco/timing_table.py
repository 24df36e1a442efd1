#!/usr/bin/env python3
"""One table of the slack through each spare of the change, at every corner and mode, held to the targets."""

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="MODE_CORNER.csv files of timing.tcl")
parser.add_argument("--setup-ps", type=float, default=25.0, help="least setup slack at the slow corner")
parser.add_argument("--hold-ps", type=float, default=5.0, help="least hold slack at the fast corner")
parser.add_argument("--out", required=True)
args = parser.parse_args()

slack = {}
for path in args.tables:
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"eco timing: {path} has no rows")
    for row in rows:
        slack.setdefault(row["pin"], {})[(row["mode"], row["corner"])] = (row["setup_ps"], row["hold_ps"])

columns = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
misses = []
with open(args.out, "w") as out:
    out.write("pin," + ",".join(f"setup_{m}_{c},hold_{m}_{c}" for m, c in columns) + "\n")
    for pin, values in slack.items():
        cells = []
        for column in columns:
            if column not in values:
                sys.exit(f"eco timing: no {column[0]} {column[1]} figure for {pin}")
            setup, hold = values[column]
            cells += [setup, hold]
            mode, corner = column
            if corner == "slow" and setup != "none" and float(setup) < args.setup_ps:
                misses.append(f"{pin} setup {setup} ps at {mode} {corner}")
            if corner == "fast" and hold != "none" and float(hold) < args.hold_ps:
                misses.append(f"{pin} hold {hold} ps at {mode} {corner}")
        out.write(pin + "," + ",".join(cells) + "\n")


def worst(mode, corner, index):
    figures = [(float(v[(mode, corner)][index]), pin) for pin, v in slack.items() if v[(mode, corner)][index] != "none"]
    return min(figures)


for mode, corner in columns:
    setup = worst(mode, corner, 0)
    hold = worst(mode, corner, 1)
    print(f"{mode} {corner}: worst setup {setup[0]:.1f} ps through {setup[1]}, worst hold {hold[0]:.1f} ps through {hold[1]}")
for line in misses:
    print("MISS", line)
print(f"ECO TIMING {'FAIL' if misses else 'PASS'}: {len(slack)} spare outputs at 2 corners in 2 modes")
sys.exit(1 if misses else 0)
