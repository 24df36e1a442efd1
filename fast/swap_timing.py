#!/usr/bin/env python3
"""Port timing and clock insertion of two dies' views at the integration loads and slews.

The models are timed in a wrapper under the integration constraints without their derate lines,
so the figures are the models' own; a top's derate applies on top of the output arcs.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = (("ss", "slow"), ("ff", "fast"))
MODES = ("func", "shift")
COLUMNS = [f"{corner}_{side}" for corner, _ in CORNERS for side in ("min", "max")]
SESSION_TIMEOUT = 900

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--old", required=True, help="views of the die that is replaced")
parser.add_argument("--new", required=True, help="views of the die that replaces it")
parser.add_argument("--old-name", default="1.1.1")
parser.add_argument("--new-name", default="1.3")
parser.add_argument("--sdc", help="views whose integration constraints are read for both dies (default --old)")
parser.add_argument("--design", default="fec_decoder")
parser.add_argument("--slow-cells", nargs="+", required=True, help="cell Liberty that holds the driving cell at SS")
parser.add_argument("--fast-cells", nargs="+", required=True, help="the same at FF")
parser.add_argument("--sta", default="sta")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--agree", type=float, default=1.0, help="ps within which the bits of a group are one row")
parser.add_argument("--earlier", type=float, default=5.0, help="ps by which a minimum arc may get earlier unlisted")
parser.add_argument("--out", required=True)
args = parser.parse_args()

dies = {args.old_name: args.old, args.new_name: args.new}
sdc_views = args.sdc or args.old
cell_libs = {"slow": args.slow_cells, "fast": args.fast_cells}
work = os.path.join(args.out, "sessions")
os.makedirs(work, exist_ok=True)


def fail(message):
    print(f"swap timing: {message}", file=sys.stderr)
    sys.exit(1)


def model(views, mode, corner):
    infix = "" if mode == "func" else f"_{mode}"
    return os.path.join(views, f"{args.design}{infix}_{corner}.lib")


def model_pins(path):
    with open(path) as handle:
        text = handle.read()
    starts = list(re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text))
    if not starts:
        fail(f"{path}: no pins")
    pins = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        pins[match.group(1)] = (match.group(2), "timing_type" in text[match.end():end])
    return pins


def bus(port):
    return port.split("[")[0]


def order(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6:
                fail(f"{path}: unread line: {line.strip()}")
            arrivals[words[0]] = {"mean": float(words[1]), "count": int(words[2]),
                                  "early": float(words[3]), "late": float(words[4]), "register": words[5]}
    if not arrivals:
        fail(f"{path}: no clock")
    return arrivals


# inputs
for views in list(dies.values()) + [sdc_views]:
    for mode in MODES:
        for _, corner in CORNERS:
            for path in (model(views, mode, corner), os.path.join(sdc_views, f"{args.design}_{mode}_{corner}.sdc")):
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    fail(f"no view {path}")

names = list(dies)
arcs = {}
for mode in MODES:
    for _, corner in CORNERS:
        pins = [model_pins(model(views, mode, corner)) for views in dies.values()]
        if pins[0] != pins[1]:
            differ = sorted(set(pins[0].items()) ^ set(pins[1].items()))
            fail(f"the {mode} {corner} models' pins or arcs differ: {differ[:8]}")
        arcs[mode, corner] = {port for port, (_, timed) in pins[0].items() if timed}
ports = {port: direction for port, (direction, _) in pins[0].items()}
clocks = {"clk", "cfg_clk"}
unarced = [port for port in sorted(ports, key=order) if port not in clocks
           and not any(port in arcs[mode, corner] for mode in MODES for _, corner in CORNERS)]

# wrapper
buses = {}
for port, direction in ports.items():
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    key = match.group(1) if match else port
    buses.setdefault(key, [direction, []])
    if match:
        buses[key][1].append(int(match.group(2)))
wrapper = os.path.join(work, "wrapper.v")
with open(wrapper, "w") as handle:
    handle.write(f"module {args.design}_wrapper ({', '.join(buses)});\n")
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        handle.write(f"  {direction} {width}{name};\n")
    handle.write(f"  {args.design} block ({', '.join(f'.{name}({name})' for name in buses)});\nendmodule\n")

# constraints without their derates; the driving cell's library is read with each model
for mode in MODES:
    for _, corner in CORNERS:
        with open(os.path.join(sdc_views, f"{args.design}_{mode}_{corner}.sdc")) as handle:
            lines = handle.readlines()
        if not any(line.startswith("set_driving_cell") for line in lines):
            fail(f"{mode} {corner} constraints have no set_driving_cell")
        with open(os.path.join(work, f"{mode}_{corner}.sdc"), "w") as handle:
            handle.writelines(line for line in lines if not line.startswith("set_timing_derate"))

# sessions, one for each die, mode and corner
sessions = {}
for die, views in dies.items():
    for mode in MODES:
        for _, corner in CORNERS:
            timed = sorted(port for port in arcs[mode, corner] if port not in clocks and port != "scan_en"
                           and port.startswith("scan_") == (mode == "shift"))
            tag = f"{die}_{mode}_{corner}"
            script = os.path.join(work, f"{tag}.tcl")
            with open(script, "w") as handle:
                for lib in cell_libs[corner]:
                    handle.write(f"read_liberty {lib}\n")
                handle.write(f"read_liberty {os.path.abspath(model(views, mode, corner))}\n")
                handle.write(f"read_verilog {os.path.abspath(wrapper)}\nlink_design {args.design}_wrapper\n")
                handle.write(f"read_sdc {os.path.abspath(os.path.join(work, f'{mode}_{corner}.sdc'))}\n")
                handle.write("set_propagated_clock [all_clocks]\n")
                handle.write("foreach port {" + " ".join("{" + port + "}" for port in timed) + "} {\n"
                             "  set direction [get_property [get_ports $port] direction]\n"
                             "  set side [expr {$direction == \"input\" ? \"from\" : \"to\"}]\n"
                             "  foreach edge {rise fall} {\n"
                             "    foreach delay {min max} {\n"
                             "      puts \"PORT $port $edge $delay\"\n"
                             "      report_checks -${edge}_$side [get_ports $port] -path_delay $delay -digits 3\n"
                             "    }\n  }\n}\nputs \"PORTS DONE\"\n")
            sessions[tag] = (script, os.path.join(work, f"{tag}.log"), timed)


def run(script, log):
    with open(log, "w") as handle:
        try:
            return subprocess.run([args.sta, "-no_splash", "-exit", "-threads", str(args.threads), script],
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
        except (subprocess.TimeoutExpired, OSError) as error:
            handle.write(f"{error}\n")
            return None


with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    codes = {tag: pool.submit(run, script, log) for tag, (script, log, _) in sessions.items()}
codes = {tag: future.result() for tag, future in codes.items()}
for tag, code in codes.items():
    if code != 0:
        fail(f"session {tag} ended with {code}: {sessions[tag][1]}")

# reports
ARC = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+block/(\S+) \(")
CHECK = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library (\w+) time")
CLOCK = re.compile(r"^(Startpoint|Endpoint): \S+ \(.*clocked by (\w+)\)")


def read_log(path, timed):
    with open(path) as handle:
        text = handle.read()
    if "PORTS DONE" not in text:
        fail(f"{path}: the session stopped before its last port")
    figures = {}
    for section in text.split("\nPORT ")[1:]:
        head, _, body = section.partition("\n")
        port, edge, delay = head.split()
        if "No paths found." in body:
            continue
        value = clock = None
        for line in body.splitlines():
            arc, check, owner = ARC.match(line), CHECK.match(line), CLOCK.match(line)
            if owner and (ports[port] == "input") == (owner.group(1) == "Endpoint"):
                clock = owner.group(2)
            if ports[port] == "output" and arc and arc.group(3) == port:
                value = float(arc.group(1))
            if ports[port] == "input" and check:
                # the report adds a setup time to the required time with its sign turned
                value = -float(check.group(1)) if check.group(3) == "setup" else float(check.group(1))
        if value is None or clock is None:
            fail(f"{path}: unread report of {port} {edge} {delay}")
        figures.setdefault(port, {"clock": clock})[(edge, delay)] = value
    for port in timed:
        if port not in figures:
            fail(f"{path}: {port} has no timed path")
    return figures


table = {die: {} for die in dies}
for tag, (_, log, timed) in sessions.items():
    die, mode, corner = tag.rsplit("_", 2)
    short = dict((long, short) for short, long in CORNERS)[corner]
    for port, figure in read_log(log, timed).items():
        row = table[die].setdefault(port, {"direction": ports[port], "clock": figure["clock"], "mode": mode})
        if ports[port] == "output":
            early = [figure[edge, "min"] for edge in ("rise", "fall") if (edge, "min") in figure]
            late = [figure[edge, "max"] for edge in ("rise", "fall") if (edge, "max") in figure]
            row[f"{short}_min"] = min(early) if early else None
            row[f"{short}_max"] = max(late) if late else None
        else:
            hold = [figure[edge, "min"] for edge in ("rise", "fall") if (edge, "min") in figure]
            setup = [figure[edge, "max"] for edge in ("rise", "fall") if (edge, "max") in figure]
            row[f"{short}_min"] = max(hold) if hold else None
            row[f"{short}_max"] = max(setup) if setup else None


def text(value):
    return "" if value is None else f"{value:.1f}"


for die in dies:
    with open(os.path.join(args.out, f"timing_{die}.tsv"), "w") as handle:
        handle.write("port\tdirection\tclock\tmode\t" + "\t".join(f"{column}_ps" for column in COLUMNS) + "\n")
        for port in sorted(table[die], key=order):
            row = table[die][port]
            handle.write(f"{port}\t{row['direction']}\t{row['clock']}\t{row['mode']}\t"
                         + "\t".join(text(row.get(column)) for column in COLUMNS) + "\n")

if set(table[names[0]]) != set(table[names[1]]):
    fail(f"timed ports differ: {sorted(set(table[names[0]]) ^ set(table[names[1]]))[:8]}")

# comparison by group where every bit agrees, by port otherwise
old, new = (table[name] for name in names)
groups = {}
for port in sorted(old, key=order):
    groups.setdefault(bus(port), []).append(port)
rows = []
for group, members in groups.items():
    def spread(side, column):
        values = [side[port].get(column) for port in members]
        return None if None in values else max(values) - min(values)
    alike = all(spread(side, column) is not None and spread(side, column) <= args.agree
                for side in (old, new) for column in COLUMNS)
    if len(members) > 1 and alike:
        worst = {column: (min if column.endswith("min") and old[members[0]]["direction"] == "output" else max)
                 for column in COLUMNS}
        rows.append((f"{group} ({len(members)})", members[0],
                     {column: (worst[column](old[port][column] for port in members),
                               worst[column](new[port][column] for port in members)) for column in COLUMNS}))
    else:
        rows += [(port, port, {column: (old[port].get(column), new[port].get(column)) for column in COLUMNS})
                 for port in members]

with open(os.path.join(args.out, "timing_compare.tsv"), "w") as handle:
    handle.write("port\tdirection\tclock\tmode\t" + "\t".join(
        f"{column}_{name}_ps" for column in COLUMNS for name in names + ["change"]) + "\n")
    for label, first, values in rows:
        cells = []
        for column in COLUMNS:
            before, after = values[column]
            cells += [text(before), text(after), text(None if None in (before, after) else after - before)]
        handle.write(f"{label}\t{old[first]['direction']}\t{old[first]['clock']}\t{old[first]['mode']}\t"
                     + "\t".join(cells) + "\n")

# hold at the neighbours: outputs whose early arc got earlier, inputs whose hold time grew
earlier = []
for port in sorted(old, key=order):
    for short, _ in CORNERS:
        before, after = old[port].get(f"{short}_min"), new[port].get(f"{short}_min")
        if before is None or after is None:
            continue
        change = after - before
        if (ports[port] == "output" and change < -args.earlier) or (ports[port] == "input" and change > args.earlier):
            earlier.append((port, short, before, after, change))
with open(os.path.join(args.out, "hold_earlier.tsv"), "w") as handle:
    handle.write(f"port\tdirection\tcorner\t{names[0]}_ps\t{names[1]}_ps\tchange_ps\n")
    for port, short, before, after, change in earlier:
        handle.write(f"{port}\t{ports[port]}\t{short}\t{before:.1f}\t{after:.1f}\t{change:+.1f}\n")

# insertion delays
with open(os.path.join(args.out, "insertion.tsv"), "w") as handle:
    handle.write("clock\tcorner\t" + "\t".join(f"{field}_{name}" for name in names
                                                 for field in ("mean_ps", "early_ps", "late_ps", "registers"))
                 + "\tmean_change_ps\n")
    for short, corner in CORNERS:
        arrivals = [read_arrivals(os.path.join(dies[name], f"{args.design}_{corner}.arrival")) for name in names]
        for clock in sorted(clocks):
            if any(clock not in arrival for arrival in arrivals):
                fail(f"no {clock} in the {corner} arrival files")
            cells = [f"{arrival[clock][field]}" for arrival in arrivals for field in ("mean", "early", "late", "count")]
            change = arrivals[1][clock]["mean"] - arrivals[0][clock]["mean"]
            handle.write(f"{clock}\t{short}\t" + "\t".join(cells) + f"\t{change:+.1f}\n")

# summary
for short, _ in CORNERS:
    for column in (f"{short}_min", f"{short}_max"):
        changes = [(new[port][column] - old[port][column], port) for port in old
                   if ports[port] == "output" and None not in (old[port].get(column), new[port].get(column))]
        low, high = min(changes), max(changes)
        print(f"outputs {column}: {names[1]} minus {names[0]} from {low[0]:+.1f} ps ({low[1]}) "
              f"to {high[0]:+.1f} ps ({high[1]})")
for port in ("out_valid", "llr_ready"):
    print(f"{port}: " + ", ".join(f"{column} {old[port][column]:.1f} -> {new[port][column]:.1f} ps"
                                  for column in COLUMNS))
print(f"without an arc in any model: {' '.join(unarced)}")
print(f"{len(old)} ports timed in {len(sessions)} sessions, {len(rows)} rows compared, "
      f"{len(earlier)} port corners past {args.earlier:g} ps at the neighbours' hold")
