#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import re
import sys
from pathlib import Path

FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MAX_COMPLEX_INPUTS = 5

NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SL|L|R)$")
DRIVE = re.compile(r"x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?:f|DC)?$")
COMPLEX = re.compile(r"^(AOI?|OAI?|A2O|O2A)\d")
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*$")
PIECES = re.compile(r"([{};])")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path):
    """Return {cell: {"inputs": [...], "outputs": [...], "sequential": bool}}."""
    cells = {}
    groups = []
    in_comment = False
    with open_text(path) as text:
        for line in text:
            if in_comment or "/*" in line:
                kept = []
                while line:
                    if in_comment:
                        end = line.find("*/")
                        line = "" if end < 0 else line[end + 2:]
                        in_comment = end < 0
                    else:
                        start = line.find("/*")
                        kept.append(line if start < 0 else line[:start])
                        line = "" if start < 0 else line[start + 2:]
                        in_comment = start >= 0
                line = "".join(kept)
            if "{" not in line and "}" not in line and "direction" not in line and "clock_gating_integrated_cell" not in line:
                continue
            for piece, mark in zip(*[iter(PIECES.split(line) + [""])] * 2):
                if mark == "{":
                    header = GROUP.match(piece)
                    kind, name = (header.group(1), header.group(2).strip()) if header else ("", "")
                    groups.append((kind, name))
                    if kind == "cell" and len(groups) == 2:
                        cells[name] = {"inputs": [], "outputs": [], "sequential": False}
                    elif kind in SEQUENTIAL_GROUPS and len(groups) == 3:
                        cells[groups[1][1]]["sequential"] = True
                elif mark == "}":
                    if groups:
                        groups.pop()
                elif len(groups) >= 2 and groups[1][0] == "cell":
                    cell = cells[groups[1][1]]
                    found = DIRECTION.match(piece)
                    if found and len(groups) == 3 and groups[2][0] == "pin":
                        way = found.group(1)
                        if way == "input":
                            cell["inputs"].append(groups[2][1])
                        elif way in ("output", "inout"):
                            cell["outputs"].append(groups[2][1])
                    elif "clock_gating_integrated_cell" in piece and len(groups) == 2:
                        cell["sequential"] = True
    return cells


def read_lef_macros(path):
    with open_text(path) as text:
        return [line.split()[1] for line in text if line.startswith("MACRO ")]


def drive_of(base):
    found = DRIVE.search(base)
    if not found or not (found.group("whole") or found.group("fraction")):
        return None
    whole = int(found.group("whole") or 0)
    fraction = found.group("fraction")
    return whole + (int(fraction) / 10 ** len(fraction) if fraction else 0.0)


def judge(name, facts):
    """Return (threshold, drive, verdict, reason) for one kit cell."""
    parts = NAME.match(name)
    if not parts:
        return "-", None, "off", "name outside the kit's pattern"
    threshold = THRESHOLDS[parts.group("vt")]
    base = parts.group("base")
    drive = drive_of(base)
    if drive is None:
        return threshold, None, "off", "no drive in the name"
    if drive < 1.0:
        return threshold, drive, "off", "drive below x1"
    if COMPLEX.match(base) and len(facts["inputs"]) > MAX_COMPLEX_INPUTS:
        return threshold, drive, "off", "AO/OA with more than five inputs"
    if threshold == "SLVT" and facts["sequential"]:
        return threshold, drive, "off", "SLVT sequential"
    return threshold, drive, "on", "-"


def kit_files(lib_dir, thresholds, corners):
    files = []
    for family in FAMILIES:
        for threshold in thresholds:
            for corner in corners:
                found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_*.lib*"))
                if not found:
                    sys.exit(f"cell_list: no {family} {threshold} {corner} Liberty in {lib_dir}")
                files.extend(found)
    return files


def main():
    parser = argparse.ArgumentParser(description="approved cell list of the ASAP7 kit")
    parser.add_argument("--lib-dir", help="the kit's NLDM folder")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--corner", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--liberty", nargs="*", default=[], help="more cell Liberty files")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="Liberty of macros that the design uses")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF, for cells that have no Liberty (fill, decap, tap)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    files = kit_files(options.lib_dir, options.vt, options.corner) if options.lib_dir else []
    files += [Path(name) for name in options.liberty]
    if not files:
        sys.exit("cell_list: no Liberty given")

    cells = {}
    seen = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=options.jobs) as pool:
        for path, found in zip(files, pool.map(read_liberty, files)):
            if not found:
                sys.exit(f"cell_list: no cell read from {path}")
            for name, facts in found.items():
                seen.setdefault(name, []).append(path.name)
                known = cells.setdefault(name, facts)
                if (len(known["inputs"]), known["sequential"]) != (len(facts["inputs"]), facts["sequential"]):
                    sys.exit(f"cell_list: {name} differs between {seen[name][0]} and {path.name}")

    rows = []
    for name in sorted(cells):
        threshold, drive, verdict, reason = judge(name, cells[name])
        kind = "sequential" if cells[name]["sequential"] else "logic"
        rows.append((name, threshold, kind, "-" if drive is None else f"{drive:g}",
                     str(len(cells[name]["inputs"])), verdict, reason))

    macros = []
    for path in options.macro_lib:
        found = read_liberty(Path(path))
        if not found:
            sys.exit(f"cell_list: no macro read from {path}")
        macros += sorted(found)
    for name in macros:
        rows.append((name, "-", "macro", "-", "-", "on", "-"))

    physical = []
    for path in options.lef:
        for name in read_lef_macros(path):
            if name not in cells and NAME.match(name) and name not in physical:
                physical.append(name)
    for name in sorted(physical):
        rows.append((name, THRESHOLDS[NAME.match(name).group("vt")], "physical", "-", "0", "on", "-"))

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    approved = [row[0] for row in rows if row[5] == "on"]
    refused = [row[0] for row in rows if row[5] == "off"]
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in refused))
    (out / "physical.txt").write_text("".join(f"{name}\n" for name in sorted(physical)))
    header = ("cell", "vt", "kind", "drive", "inputs", "list", "reason")
    (out / "cell_list.tsv").write_text("".join("\t".join(row) + "\n" for row in [header] + rows))

    reasons = {}
    for row in rows:
        if row[5] == "off":
            reasons[row[6]] = reasons.get(row[6], 0) + 1
    print(f"cell_list: {len(files)} Liberty files, {len(cells)} cells, {len(macros)} macros, {len(physical)} physical cells")
    print(f"cell_list: {len(approved)} approved, {len(refused)} on the dont-use list")
    for reason, count in sorted(reasons.items()):
        print(f"cell_list:   {count:4d}  {reason}")


if __name__ == "__main__":
    main()
