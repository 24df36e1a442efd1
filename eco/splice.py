#!/usr/bin/env python3
"""Write the changed layout's DEF: the start DEF with the routed changed nets of the scratch DEF."""

import argparse
import sys


def sections(path):
    """Text of each section by name, and each net's entry in NETS."""
    text = {}
    nets = {}
    order = []
    current = None
    entry = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None and words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "DIEAREA"):
                current = words[0]
                text[current] = [line]
                if current == "DIEAREA":
                    current = None
                continue
            if current is not None and words[:2] == ["END", current]:
                text[current].append(line)
                current = None
                continue
            if current == "NETS":
                if words and words[0] == "-":
                    entry = words[1]
                    nets[entry] = []
                    order.append(entry)
                nets[entry].append(line)
                if line.rstrip().endswith(";"):
                    entry = None
            elif current is not None:
                text[current].append(line)
    return text, nets, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("scratch", help="DEF of the scratch session with the changed nets routed")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    start_text, start_nets, start_order = sections(args.start)
    scratch_text, scratch_nets, _ = sections(args.scratch)

    # cells, pins and outline must be those of the start
    for name in ("DIEAREA", "COMPONENTS", "PINS"):
        if start_text.get(name) != scratch_text.get(name):
            sys.exit(f"eco_splice: section {name} differs between the start and the scratch DEF")
    missing = [name for name in changed if name not in scratch_nets]
    if missing:
        sys.exit(f"eco_splice: {len(missing)} changed nets are not in the scratch DEF, first {missing[0]}")
    unrouted = [name for name in changed if not any("ROUTED" in line for line in scratch_nets[name])]
    if unrouted:
        sys.exit(f"eco_splice: {len(unrouted)} changed nets have no wires, first {unrouted[0]}")
    unknown = set(scratch_nets) - set(start_nets) - set(changed)
    if unknown:
        sys.exit(f"eco_splice: the scratch DEF has {len(unknown)} nets that are neither in the start nor changed")

    added = [name for name in changed if name not in start_nets]
    replaced = [name for name in changed if name in start_nets]
    count = len(start_nets) + len(added)
    with open(args.start) as handle, open(args.out, "w") as out:
        in_nets = False
        skip = False
        for line in handle:
            words = line.split()
            if not in_nets and words[:1] == ["NETS"]:
                in_nets = True
                out.write(f"NETS {count} ;\n")
                continue
            if in_nets and words[:2] == ["END", "NETS"]:
                for name in added:
                    out.writelines(scratch_nets[name])
                out.write(line)
                in_nets = False
                continue
            if in_nets:
                if words and words[0] == "-":
                    skip = words[1] in replaced
                    if skip:
                        out.writelines(scratch_nets[words[1]])
                if not skip:
                    out.write(line)
                if line.rstrip().endswith(";"):
                    skip = False
                continue
            out.write(line)
    print(f"eco_splice: {len(replaced)} nets rewired and rerouted, {len(added)} new nets, {count} nets in {args.out}")


if __name__ == "__main__":
    main()
