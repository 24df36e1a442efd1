#!/usr/bin/env python3
"""Spare cells of two dies by cell and by unit, free or used, from each die's spare record."""

import argparse
import csv
import re
import sys
from collections import Counter

UNITS = ["registers", "scheduler", "packer", "ingress", "coverage"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--die", nargs=4, action="append", required=True, metavar=("NAME", "DEF", "NETLIST", "RECORD"),
                    help="a die's name, final DEF, final netlist and spare record; the replaced die first")
parser.add_argument("--patch-table", help="the replaced die's metal patch table, whose spares must be the used ones")
parser.add_argument("--out", required=True, help="folder for spares_by_cell.tsv and spares_by_unit.tsv")
args = parser.parse_args()
if len(args.die) != 2:
    sys.exit("swap spares: give exactly two dies")


def fail(message):
    print(f"MISS {message}")
    print("SWAP SPARES FAIL")
    sys.exit(1)


# a spare counts as used when an input other than its clock is on a net other than its module's tie
def read_die(name, def_path, netlist, record_path):
    placed = {}
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)", line)
            if match:
                placed[match.group(1)] = match.group(2)
    with open(record_path) as handle:
        rows = {row["name"]: row for row in csv.DictReader(handle)}
    if not rows:
        fail(f"{name}: no spare in {record_path}")
    missing = sorted(set(rows) - set(placed))
    extra = sorted(set(placed) - set(rows))
    other = sorted(cell for cell in set(rows) & set(placed) if rows[cell]["master"] != placed[cell])
    if missing or extra or other:
        fail(f"{name}: record and DEF differ: {len(missing)} not placed, {len(extra)} not recorded, "
             f"{len(other)} of another cell ({(missing + extra + other)[:3]})")
    with open(netlist) as handle:
        text = handle.read()
    used = set()
    for match in re.finditer(r"^\s*(\S+)\s+(spare_m(\d+)_\S+)\s*\(([^;]*)\)\s*;", text, re.M):
        tie = f"spare_m{match.group(3)}_tie_lo"
        nets = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(4))
        if any(net != tie for pin, net in nets if pin not in ("L", "CLK")):
            used.add(match.group(2))
    unknown = sorted({row["unit"] for row in rows.values()} - set(UNITS))
    if unknown:
        fail(f"{name}: units {unknown} in {record_path}")
    print(f"{name}: {len(rows)} spare cells in {len({row['module'] for row in rows.values()})} modules, "
          f"{len(used)} used")
    return rows, used


dies = {name: read_die(name, *paths) for name, *paths in args.die}
old, new = list(dies)

if args.patch_table:
    with open(args.patch_table) as handle:
        patched = {row["instance"] for row in csv.DictReader(handle) if row["instance"].startswith("spare_")}
    if patched != dies[old][1]:
        fail(f"{old}: used spares differ from the patch table's {len(patched)}")
    print(f"{old}: the used spares are the {len(patched)} of the patch table")


def short(master):
    return master.replace("_ASAP7_75t_R", "")


def counts(rows, used, selected):
    cells = [cell for cell, row in rows.items() if selected(row)]
    return len({rows[cell]["module"] for cell in cells}), len(cells), len([cell for cell in cells if cell not in used])


with open(f"{args.out}/spares_by_cell.tsv", "w") as out:
    out.write("cell\t" + "\t".join(f"{name}_cells\t{name}_free" for name in dies) + "\tchange_cells\tchange_free\n")
    masters = sorted({short(row["master"]) for rows, _ in dies.values() for row in rows.values()})
    for master in masters + ["all"]:
        values = [counts(rows, used, lambda row: master == "all" or short(row["master"]) == master)[1:]
                  for rows, used in dies.values()]
        out.write(master + "\t" + "\t".join(f"{cells}\t{free}" for cells, free in values)
                  + f"\t{values[1][0] - values[0][0]:+d}\t{values[1][1] - values[0][1]:+d}\n")

with open(f"{args.out}/spares_by_unit.tsv", "w") as out:
    out.write("unit\t" + "\t".join(f"{name}_modules\t{name}_cells\t{name}_free" for name in dies)
              + "\tchange_cells\tchange_free\n")
    for unit in UNITS + ["all"]:
        values = [counts(rows, used, lambda row: unit == "all" or row["unit"] == unit) for rows, used in dies.values()]
        out.write(unit + "\t" + "\t".join(f"{modules}\t{cells}\t{free}" for modules, cells, free in values)
                  + f"\t{values[1][1] - values[0][1]:+d}\t{values[1][2] - values[0][2]:+d}\n")
        if unit == "all":
            print(f"all: {old} {values[0][1]} cells ({values[0][2]} free), {new} {values[1][1]} ({values[1][2]} free)")
print("SWAP SPARES PASS")
