#!/usr/bin/env python3
"""Hold buffers of a netlist, by the kind of pin they delay.

Reads a gate-level netlist (the layout's final or placed netlist), finds the buffers
that hold repair inserted (instances named hold<N>, and hold_eco<N> from the
repair on extracted wires) and follows each one's output
through further hold buffers to the pins it feeds. A buffer counts as

  scan input   every pin behind it is the SI pin of a scan flop
  data input   every pin behind it is a flop's D pin
  macro input  every pin behind it is a register file pin
  logic        every pin behind it is a gate input or an output port
  mixed        the pins behind it are of more than one kind

Writes one line per kind and the totals, and exits 1 when the netlist holds no
instance at all (an unreadable file is never a count of zero).
"""
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*(?:\[[0-9]+\])?)\s*\)")
HOLD = re.compile(r"^hold(\d+|_eco\S*)$")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def kind_of(master, pin):
    if master.startswith("SDF") and pin == "SI":
        return "scan input"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")) and pin == "D":
        return "data input"
    if master.startswith("fakeregfile"):
        return "macro input"
    return "logic"


def census(text):
    masters = {}
    loads = defaultdict(list)
    driven_by_hold = {}
    hold_input = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[name] = master
        for pin, connection in PIN.findall(body):
            if connection.startswith("{"):
                nets = [part.strip() for part in connection[1:-1].split(",")]
            else:
                nets = [connection.strip()]
            for net in nets:
                if not net:
                    continue
                if HOLD.match(name) and pin == "Y":
                    driven_by_hold[net] = name
                elif HOLD.match(name) and pin == "A":
                    hold_input[name] = net
                    loads[net].append((name, pin))
                else:
                    loads[net].append((name, pin))
    ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(part.strip() for part in match.group(1).split(","))

    output_net = {name: net for net, name in driven_by_hold.items()}
    kinds = {}

    def sinks(name, seen):
        found = set()
        net = output_net.get(name)
        if net is None:
            return found
        if net.split("[")[0] in ports:
            found.add("logic")
        for load, pin in loads.get(net, []):
            if HOLD.match(load) and load not in seen:
                seen.add(load)
                found |= sinks(load, seen)
            elif not HOLD.match(load):
                found.add(kind_of(masters.get(load, ""), pin))
        return found

    for name in masters:
        if HOLD.match(name):
            reached = sinks(name, {name})
            kinds[name] = reached.pop() if len(reached) == 1 else ("mixed" if reached else "unloaded")
    return masters, kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()
    masters, kinds = census(read(args.netlist))
    if not masters:
        print(f"hold_census: no instances read from {args.netlist}", file=sys.stderr)
        return 1
    counts = Counter(kinds.values())
    print(f"netlist {args.netlist}: {len(masters)} instances, {len(kinds)} hold buffers")
    for kind in ("scan input", "data input", "macro input", "logic", "mixed", "unloaded"):
        print(f"  {kind:12s} {counts.get(kind, 0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
