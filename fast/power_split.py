#!/usr/bin/env python3
"""Split sign-off's power of a layout by kind of cell and by unit."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

KINDS = ["register-file clock pins", "register-file other pins", "register-file figure of the specification",
         "clock tree", "registers", "hold buffers", "spares", "other logic", "leakage"]
UNITS = ["u_ldpc.u_posterior", "u_ldpc.u_check", "u_ldpc.u_lanes", "u_ldpc.u_shift", "u_ldpc.u_scheduler",
         "u_ldpc.u_loader", "u_ldpc", "u_staging", "u_ingress", "u_bcc", "u_packer", "u_registers"]
TOP = "top level (cells the layout added)"
OTHER = "other"


def fail(message):
    print(f"power split: {message}", file=sys.stderr)
    sys.exit(1)


def clock_edge_pj(path):
    text = path.read_text()
    energies = set()
    for pin in ("rclk", "wclk"):
        body = re.search(r"pin\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
        if not body:
            fail(f"{path} has no pin {pin}")
        energies |= {float(value) for values in re.findall(r"values\s*\(\s*\"([^\"]+)\"", body[1])
                     for value in values.split(",")}
    if len(energies) != 1:
        fail(f"{path}: the clock pins' energies differ ({sorted(energies)} pJ)")
    return energies.pop()


def toggle_rates(path, pins):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) \S+\}$')
    with open(path) as script:
        for line in script:
            found = pattern.match(line)
            if found:
                name = found[1].replace("\\", "")
                if name in pins:
                    rates[name] = float(found[2])
    if missing := sorted(pins - rates.keys()):
        fail(f"no activity for {missing[0]} and {len(missing) - 1} more")
    return rates


def kind_of(name, cell):
    base = name.rpartition(".")[2]
    if base.startswith("spare_"):
        return "spares"
    if re.match(r"hold(_eco)?\d+$", base):
        return "hold buffers"
    if base.startswith(("clkbuf", "clkload", "macro_clock")) or cell.startswith("ICG"):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    return "other logic"


def unit_of(name):
    if "." not in name:
        return TOP
    return next((unit for unit in UNITS if name.startswith(unit + ".")), OTHER)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", type=Path, help="sign-off's power folder of the run")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--activity", type=Path, required=True, help="the activity script that the power run read")
    parser.add_argument("--limits", type=Path, required=True, help="the limits file with power.macro_mw")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    figures = json.loads(args.report.read_text())["figures"]
    macro_mw = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
    energies = {}
    for path in sorted(args.power.glob("macro*.lib")):
        library = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", path.read_text(), re.M)[1]
        energies[library] = clock_edge_pj(path)

    rows = list(csv.DictReader(open(args.power / "instances.tsv"), delimiter="\t"))
    if not rows or set(rows[0]) != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
        fail("instances.tsv has not the columns of sign-off's power table")
    macros = {row["instance"]: row["cell"] for row in rows if row["cell"] in energies}
    if set(macro_mw) != set(macros.values()):
        fail(f"the Liberty names {sorted(set(macros.values()))}, power.macro_mw {sorted(macro_mw)}")
    rates = toggle_rates(args.activity, {f"{name}.{pin}" for name in macros for pin in ("rclk", "wclk")})

    by_kind = dict.fromkeys(KINDS, 0.0)
    by_unit = {unit: dict.fromkeys(KINDS, 0.0) for unit in [*UNITS, TOP, OTHER]}

    def add(unit, kind, watts):
        by_kind[kind] += watts * 1e3
        by_unit[unit][kind] += watts * 1e3

    # macros: clock pins by toggle rate times edge energy, the rest of their own power apart
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        if abs(internal + switching + leakage - float(row["total_w"])) > 1e-6 * abs(float(row["total_w"])) + 1e-15:
            fail(f"{name}: the parts do not add up to its total")
        unit = unit_of(name)
        add(unit, "leakage", leakage)
        if cell in energies:
            clock = sum(rates[f"{name}.{pin}"] * energies[cell] * 1e-12 for pin in ("rclk", "wclk"))
            if clock > internal * (1 + 1e-6):
                fail(f"{name}: clock pins {clock * 1e3:.4f} mW above its internal power {internal * 1e3:.4f} mW")
            add(unit, "register-file clock pins", clock)
            add(unit, "register-file other pins", internal - clock + switching)
            add(unit, "register-file figure of the specification", macro_mw[cell] / 1e3)
        else:
            add(unit, kind_of(name, cell), internal + switching)

    total = sum(by_kind.values())
    print(f"{'kind':45} {'mW':>8} {'%':>6}")
    for kind in KINDS:
        print(f"{kind:45} {by_kind[kind]:8.2f} {100 * by_kind[kind] / total:6.1f}")
    print(f"{'total':45} {total:8.2f}")
    print()
    print(f"{'unit':40} {'mW':>8} {'macros':>8} {'clock':>7} {'regs':>7} {'logic':>7} {'leak':>6}")
    for unit, parts in by_unit.items():
        macro = sum(parts[kind] for kind in KINDS[:3])
        print(f"{unit:40} {sum(parts.values()):8.2f} {macro:8.2f} {parts['clock tree']:7.2f} {parts['registers']:7.2f} "
              f"{parts['other logic'] + parts['hold buffers'] + parts['spares']:7.2f} {parts['leakage']:6.2f}")
    if args.out:
        args.out.write_text(json.dumps({"by_kind": by_kind, "by_unit": by_unit, "total_mw": total,
                                        "power_mw": figures["power_mw"]}, indent=1) + "\n")

    if abs(total - figures["power_mw"]) > 0.1:
        fail(f"the parts add up to {total:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")
    print(f"sum {total:.3f} mW, sign-off's power_mw {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
