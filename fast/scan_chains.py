#!/usr/bin/env python3
"""Scan chains of one or two flat netlists: order, length and clock of their registers.

Each chain is followed from scan_in[i] through buffers, inverters and lockup latches to
scan_out[i], and each register's clock pin back through buffers and clock gates to its clock
port. With two netlists the chains are compared. Exits 1 when a chain stops, forks, loops or
ends at another port, when a register is on two chains or on none, or when a clock pin
reaches no clock port.
"""

import argparse
import json
import os
import re
import sys

CLOCKS = ("clk", "cfg_clk")
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlists", nargs="+", help="one netlist, or the replaced die's and the new die's")
parser.add_argument("--names", nargs="+", help="a label for each netlist")
parser.add_argument("--cells", required=True, help="cell summary of the scan check (kind and pins of each cell)")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--find", nargs="*", default=[], help="registers to locate on the chains")
parser.add_argument("--out", help="folder for the chain tables and the comparison")
args = parser.parse_args()

names = args.names or [os.path.basename(path) for path in args.netlists]
if len(names) != len(args.netlists) or len(names) > 2:
    sys.exit("scan chains: one or two netlists, with as many names")
with open(args.cells) as handle:
    cells = json.load(handle)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.alias = {}
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        if not re.search(r"^\s*module\s", text, re.M):
            raise ValueError(f"{path}: no module")
        for statement in text.split(";"):
            self.read(statement.strip())
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                net = self.find(net)
                if pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                elif pin in cell["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = {}
        for port, direction in self.ports.items():
            if direction == "output":
                self.outputs.setdefault(self.find(port), []).append(port)

    def read(self, statement):
        if statement.startswith("module"):
            statement = statement.split(")", 1)[1].strip() if ")" in statement else ""
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith(("wire", "supply", "reg ")):
            return
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, high, low, ports = declaration.groups()
            for port in (port.strip() for port in ports.split(",")):
                if high is None:
                    self.ports[port] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{port}[{bit}]"] = direction
            return
        assign = ASSIGN.match(statement)
        if assign:
            left, right = self.find(assign.group(1)), self.find(assign.group(2))
            if left != right:
                self.alias[left] = right
            return
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) in cells:
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(instance.group(3)) if net}
            self.instances[plain(instance.group(2))] = (instance.group(1), pins)

    def find(self, net):
        net = net.strip()
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def cell(self, name):
        return cells[self.instances[name][0]]

    def net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.find(net)

    def scan_loads(self, net, depth=0):
        found = []
        if net is None or depth > 32:
            return found
        for name, pin in self.loads.get(net, []):
            cell = self.cell(name)
            if cell["kind"] == "scan_flop" and pin == "SI":
                found.append(("register", name))
            elif cell["kind"] == "latch" and pin == cell["data"]:
                found.append(("lockup", name))
            elif cell["kind"] == "buffer":
                found += self.scan_loads(self.net(name, cell["outputs"][0]), depth + 1)
        found += [("port", port) for port in self.outputs.get(net, []) if port.startswith("scan_out")]
        return found

    def clock(self, name):
        cell = self.cell(name)
        pin = cell["clock"][0] if isinstance(cell["clock"], list) else cell["clock"]
        net = self.net(name, pin)
        for _ in range(64):
            if net is None:
                return "open"
            if self.ports.get(net) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven"
            source = self.cell(driver[0])
            if source["kind"] == "buffer":
                net = self.net(driver[0], source["inputs"][0])
            elif source["kind"] == "clock_gate":
                net = self.net(driver[0], source["clock"])
            else:
                return driver[0]
        return "loop"


def trace(netlist, chain, misses):
    elements = []
    if f"scan_in[{chain}]" not in netlist.ports:
        misses.append(f"no port scan_in[{chain}]")
        return elements
    net = netlist.find(f"scan_in[{chain}]")
    seen = set()
    while True:
        loads = netlist.scan_loads(net)
        if len(loads) != 1:
            registers = sum(kind == "register" for kind, _, _ in elements)
            misses.append(f"chain {chain} {'stops' if not loads else 'forks'} after {registers} registers"
                          f"{' at ' + elements[-1][1] if elements else ''}")
            return elements
        kind, name = loads[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                misses.append(f"chain {chain} ends at {name}")
            return elements
        if name in seen:
            misses.append(f"chain {chain} loops at {name}")
            return elements
        seen.add(name)
        elements.append((kind, name, netlist.clock(name)))
        cell = netlist.cell(name)
        net = netlist.net(name, cell["output"] if "output" in cell else cell["outputs"][0])


results = {}
misses = []
for label, path in zip(names, args.netlists):
    try:
        netlist = Netlist(path)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"scan chains: {error}")
    found = []
    chains = [trace(netlist, chain, found) for chain in range(args.chains)]
    owner = {}
    for chain, elements in enumerate(chains):
        for kind, name, clock in elements:
            if kind == "register" and name in owner:
                found.append(f"{name} on chains {owner[name]} and {chain}")
            owner.setdefault(name, chain)
            if clock not in CLOCKS:
                found.append(f"chain {chain}: clock pin of {name} comes from {clock}")
            if kind == "lockup" and not name.startswith("scan_lockup_"):
                found.append(f"chain {chain}: latch {name} is no lockup latch")
    scanned = [name for name, (master, _) in netlist.instances.items() if cells[master]["kind"] == "scan_flop"]
    spares = [name for name in scanned if name.startswith("spare_")]
    unchained = sorted(name for name in scanned if name not in owner and not name.startswith("spare_"))
    if unchained:
        found.append(f"{len(unchained)} scan registers on no chain, such as {unchained[0]}")
    chained_spares = [name for name in spares if name in owner]
    if chained_spares:
        found.append(f"{len(chained_spares)} spare registers on a chain, such as {chained_spares[0]}")
    plain_flops = sum(cells[master]["kind"] == "flop" for master, _ in netlist.instances.values())
    print(f"{label}: {len(netlist.instances)} cells, {len(scanned)} scan registers ({len(spares)} spares), "
          f"{plain_flops} registers without scan")
    for chain, elements in enumerate(chains):
        registers = [clock for kind, _, clock in elements if kind == "register"]
        lockups = [name for kind, name, _ in elements if kind == "lockup"]
        print(f"{label} chain {chain}: {len(registers)} registers, {registers.count('cfg_clk')} on cfg_clk, "
              f"{registers.count('clk')} on clk, lockup latches {' '.join(lockups) or 'none'}")
    misses += [f"{label}: {text}" for text in found]
    results[label] = chains

    for register in args.find:
        places = [(chain, index) for chain, elements in enumerate(chains)
                  for index, (kind, name, _) in enumerate(elements) if name == register]
        for chain, index in places:
            elements = chains[chain]
            position = sum(kind == "register" for kind, _, _ in elements[:index + 1])
            before = elements[index - 1][1] if index else f"scan_in[{chain}]"
            after = elements[index + 1][1] if index + 1 < len(elements) else f"scan_out[{chain}]"
            print(f"{label}: {register} is register {position} of chain {chain} on {elements[index][2]}, "
                  f"after {before}, before {after}")
        if not places:
            print(f"{label}: {register} is {'on no chain' if register in netlist.instances else 'not in the netlist'}")

if args.out:
    os.makedirs(args.out, exist_ok=True)
    for label, chains in results.items():
        with open(os.path.join(args.out, f"chains_{label}.tsv"), "w") as handle:
            handle.write("chain\tposition\telement\tinstance\tclock\n")
            for chain, elements in enumerate(chains):
                for position, (kind, name, clock) in enumerate(elements, 1):
                    handle.write(f"{chain}\t{position}\t{kind}\t{name}\t{clock}\n")

# comparison of the two netlists' chains
if len(results) == 2:
    old, new = (results[label] for label in names)
    home = {name: chain for chain, elements in enumerate(old) for kind, name, _ in elements if kind == "register"}
    rows = []
    for chain in range(args.chains):
        figures = []
        for elements in (old[chain], new[chain]):
            registers = [(name, clock) for kind, name, clock in elements if kind == "register"]
            figures.append((len(registers), sum(clock == "cfg_clk" for _, clock in registers),
                            sum(kind == "lockup" for kind, _, _ in elements), [name for name, _ in registers]))
        kept = sum(home.get(name) == chain for name in figures[1][3])
        equal = figures[0][3] == figures[1][3]
        rows.append((chain, figures, kept, equal))
        print(f"chain {chain}: {figures[0][0]} -> {figures[1][0]} registers, cfg_clk {figures[0][1]} -> "
              f"{figures[1][1]}, lockup latches {figures[0][2]} -> {figures[1][2]}, "
              f"{kept} of {names[1]}'s registers on this chain in {names[0]}, order {'equal' if equal else 'differs'}")
    total = [sum(row[1][side][0] for row in rows) for side in (0, 1)]
    print(f"registers on chains: {names[0]} {total[0]}, {names[1]} {total[1]}; "
          f"order equal on {sum(row[3] for row in rows)} of {args.chains} chains")
    if args.out:
        with open(os.path.join(args.out, "chains_compare.tsv"), "w") as handle:
            handle.write("chain\t" + "\t".join(f"{field}_{label}" for label in names
                                              for field in ("registers", "cfg_clk", "clk", "lockups"))
                         + f"\tkept_from_{names[0]}\torder_equal\n")
            for chain, figures, kept, equal in rows:
                cells_text = [f"{count}\t{cfg}\t{count - cfg}\t{lockups}" for count, cfg, lockups, _ in figures]
                handle.write(f"{chain}\t" + "\t".join(cells_text) + f"\t{kept}\t{'yes' if equal else 'no'}\n")

for text in misses:
    print(f"MISS {text}")
print(f"SCAN CHAINS {'FAIL' if misses else 'PASS'}: {len(results)} netlists, {args.chains} chains each"
      + (f", {len(misses)} misses" if misses else ""))
sys.exit(1 if misses else 0)
