#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|#|\(|\)|\[|\]|;|[^\sA-Za-z_\\#()\[\];]+")
SPARE = re.compile(r"^spare_")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
            "localparam", "defparam", "genvar", "integer", "always", "initial", "function", "task", "specify"}


def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    """Return {module: Counter((cell or module, spare): instances)}."""
    modules = {}
    tokens = TOKEN.findall(strip(Path(path).read_text(errors="replace")))
    position = 0
    module = None
    statement = []
    while position < len(tokens):
        word = tokens[position]
        position += 1
        if word == "module":
            module = tokens[position].lstrip("\\")
            modules[module] = collections.Counter()
            statement = []
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1
            continue
        if word == "endmodule":
            module = None
            statement = []
            continue
        if module is None:
            continue
        if word != ";":
            statement.append(word)
            continue
        if statement and statement[0] not in KEYWORDS:
            cell = statement[0].lstrip("\\")
            rest = statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for index, item in enumerate(rest[1:], start=1):
                    depth += (item == "(") - (item == ")")
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            if len(rest) >= 2 and rest[1] in ("(", "["):
                modules[module][(cell, bool(SPARE.match(rest[0].lstrip("\\"))))] += 1
        statement = []
    return modules


def flatten(modules, top):
    counts = collections.Counter()
    stack = [(top, 1)]
    while stack:
        name, times = stack.pop()
        for (cell, spare), count in modules[name].items():
            if cell in modules:
                stack.append((cell, times * count))
            else:
                counts[(cell, spare)] += times * count
    return counts


def read_list(path):
    return {line.strip() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description="instances off the approved cell list, and the SLVT share")
    parser.add_argument("netlist")
    parser.add_argument("--approved", required=True)
    parser.add_argument("--physical", help="fill, decap and tap cells, left out of the SLVT share")
    parser.add_argument("--top")
    parser.add_argument("--max-slvt", type=float, default=0.32)
    parser.add_argument("--report", help="also write the counts by cell here")
    options = parser.parse_args()

    approved = read_list(options.approved)
    physical = read_list(options.physical) if options.physical else set()
    if not approved:
        sys.exit(f"check_cells: {options.approved} is empty")
    modules = read_netlist(options.netlist)
    if not modules:
        sys.exit(f"check_cells: no module in {options.netlist}")
    instantiated = {cell for counts in modules.values() for cell, _ in counts}
    tops = [options.top] if options.top else [name for name in modules if name not in instantiated]
    if len(tops) != 1 or tops[0] not in modules:
        sys.exit(f"check_cells: name the top module (--top); candidates: {' '.join(tops)}")
    every = flatten(modules, tops[0])
    counts = collections.Counter()
    spares = collections.Counter()
    for (cell, spare), count in every.items():
        counts[cell] += count
        if spare:
            spares[cell] += count

    off = {cell: count for cell, count in counts.items() if cell not in approved}
    standard = {cell: count for cell, count in counts.items() if STANDARD.search(cell) and cell not in physical}
    total = sum(standard.values())
    slvt = sum(count for cell, count in standard.items() if SLVT.search(cell))
    share = slvt / total if total else 0.0

    if options.report:
        lines = [f"{cell}\t{count}\t{'approved' if cell not in off else 'OFF LIST'}\t{spares[cell]}"
                 for cell, count in sorted(counts.items())]
        Path(options.report).write_text("cell\tinstances\tlist\tspares\n" + "\n".join(lines) + "\n")

    print(f"check_cells: {options.netlist}, top {tops[0]}")
    print(f"check_cells: {sum(counts.values())} instances, {total} standard cells, {len(counts)} cell types")
    spare_standard = sum(count for cell, count in spares.items() if cell in standard)
    print(f"check_cells: spare cells (instances named spare_*): {sum(spares.values())} instances of "
          f"{len(spares)} cells, the design's own {sum(counts.values()) - sum(spares.values())} instances "
          f"and {total - spare_standard} standard cells")
    for cell, count in sorted(spares.items(), key=lambda item: (-item[1], item[0])):
        print(f"check_cells:   {count:8d}  {cell}")
    print(f"check_cells: off the approved list: {sum(off.values())} instances of {len(off)} cells (limit 0), "
          "spares included")
    for cell, count in sorted(off.items(), key=lambda item: -item[1])[:20]:
        print(f"check_cells:   {count:8d}  {cell}")
    print(f"check_cells: SLVT {slvt} of {total} standard cells, {100 * share:.1f}% (limit {100 * options.max_slvt:g}%), "
          "spares included")
    failed = []
    if off:
        failed.append("instances off the approved list")
    if share > options.max_slvt:
        failed.append("SLVT share over the limit")
    if not total:
        failed.append("no standard cell found")
    print("check_cells: " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
