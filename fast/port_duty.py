#!/usr/bin/env python3
"""Duty of each register-file port on the workload, from a dump of its enables and the core clock."""

import argparse
import json
import re
import sys
from pathlib import Path

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
PORTS = {"read_enable": "read", "write_enable": "write"}
GROUPS = [("u_staging.", "staging"), ("u_ldpc.u_posterior.", "posterior"),
          ("u_ldpc.u_check.", "check"), ("u_bcc.u_survivor_memory.", "survivor")]


def fail(message):
    print(f"port duty: {message}", file=sys.stderr)
    sys.exit(1)


def read_header(lines):
    scope, codes, ns_per_tick = [], {}, None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(lines).strip()
            found = re.match(r"(\d+)\s*(\w+)", text.replace("$end", "").strip())
            if not found or found[2] not in UNITS:
                fail(f"timescale not understood: {text}")
            ns_per_tick = int(found[1]) * UNITS[found[2]]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if words[2] != "1":
                fail(f"{words[4]} is {words[2]} bits wide; only single bits are read")
            codes.setdefault(words[3], []).append(".".join(scope + [words[4]]))
        elif words[0] == "$enddefinitions":
            if ns_per_tick is None:
                fail("the dump has no timescale")
            return codes, ns_per_tick
    fail("the dump ends inside its header")


def find(codes, tail):
    hits = [code for code, names in codes.items() for name in names if name.endswith(tail)]
    if len(hits) != 1:
        fail(f"{len(hits)} signals end in {tail}, one is needed")
    return hits[0]


def edges(path):
    """Yield (time_ns, values before the edge) at every rising clock edge."""
    with open(path) as dump:
        lines = iter(dump)
        codes, ns_per_tick = read_header(lines)
        clock = find(codes, "dut.clk")
        values = {code: "x" for code in codes}
        before, time, last = dict(values), None, -1
        yield codes

        def edge_at(time):
            return time is not None and before[clock] == "0" and values[clock] == "1"

        for line in lines:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if edge_at(time):
                    yield time * ns_per_tick, before
                tick = int(line[1:])
                if tick < last:
                    fail(f"time runs backwards at #{tick}")
                time, last, before = tick, tick, dict(values)
            elif line[0] in "01xXzZ":
                if line[1:] not in values:
                    fail(f"change of an undeclared signal: {line}")
                values[line[1:]] = line[0].lower()
            else:
                fail(f"line not understood: {line}")
        if edge_at(time):
            yield time * ns_per_tick, before
        yield "end", (last if last >= 0 else 0) * ns_per_tick


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", type=Path)
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json of the power run")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="the register files' Liberty")
    parser.add_argument("--log", type=Path, help="the dump run's log, whose window figures must match the report's")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    figures = json.loads(args.report.read_text())["figures"]
    start_ns, end_ns = figures["bench_workload_start_ns"], figures["bench_workload_end_ns"]
    if args.log:
        printed = dict(re.findall(r"^FIGURE (workload_(?:start|end)_ns) (\S+)$", args.log.read_text(), re.M))
        if [float(printed.get(key, "nan")) for key in ("workload_start_ns", "workload_end_ns")] != [start_ns, end_ns]:
            fail(f"the dump run's window {printed} is not the report's {start_ns:g} to {end_ns:g} ns")

    # energy of one clock edge, the same on rclk and wclk, rise and fall
    energies = set()
    for path in args.liberty:
        text = path.read_text()
        for pin in ("rclk", "wclk"):
            body = re.search(r"pin\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
            if not body:
                fail(f"{path} has no pin {pin}")
            energies |= {float(value) for values in re.findall(r"values\s*\(\s*\"([^\"]+)\"", body[1])
                         for value in values.split(",")}
    if len(energies) != 1:
        fail(f"the clock pins' energies differ ({sorted(energies)} pJ); this estimate takes one")
    edge_pj = energies.pop()

    stream = edges(args.dump)
    codes = next(stream)
    reset = find(codes, "dut.core_reset")
    ports = []
    for code, names in codes.items():
        for name in names:
            memory, _, signal = name.partition("dut.")[2].rpartition(".")
            if signal in PORTS:
                group = next((label for prefix, label in GROUPS if memory.startswith(prefix)), None)
                if group is None:
                    fail(f"{memory} is in no known memory group")
                ports.append({"memory": memory, "group": group, "port": PORTS[signal], "code": code})
    if len(ports) != 46:
        fail(f"{len(ports)} enables in the dump, 46 are needed")

    window = {"edges": 0, "reset": 0}
    run = {"edges": 0, "reset": 0}
    for port in ports:
        port.update(window_enabled=0, window_reset_enabled=0, run_enabled=0)
    run_ns = None
    for time, values in stream:
        if time == "end":
            run_ns = values
            break
        inside = start_ns < time <= end_ns
        in_reset = values[reset] == "1"
        run["edges"] += 1
        run["reset"] += in_reset
        window["edges"] += inside
        window["reset"] += inside and in_reset
        for port in ports:
            state = values[port["code"]]
            if state not in "01" and start_ns < time:
                fail(f"{port['memory']} {port['port']} enable is {state} at {time:g} ns")
            enabled = state == "1"
            port["run_enabled"] += enabled
            port["window_enabled"] += inside and enabled
            port["window_reset_enabled"] += inside and enabled and in_reset
    if run_ns is None or run_ns < end_ns:
        fail(f"the dump stops at {run_ns} ns, before the window's end at {end_ns:g} ns")
    if not window["edges"]:
        fail("no rising clock edge in the window")

    # saving over the run that sign-off's power averages
    average_ns = figures["workload_ns"]
    if abs(run_ns - average_ns) > 1.0:
        fail(f"the dump runs {run_ns:g} ns, sign-off's power run {average_ns:g} ns")
    saved_pj = sum(2 * edge_pj * (run["edges"] - port["run_enabled"]) for port in ports)
    saving_mw = saved_pj / average_ns
    result = {
        "window_ns": [start_ns, end_ns], "window_edges": window["edges"], "window_reset_edges": window["reset"],
        "run_ns": run_ns, "run_edges": run["edges"], "run_reset_edges": run["reset"], "edge_pj": edge_pj,
        "power_mw": figures["power_mw"], "saving_mw": saving_mw, "expected_mw": figures["power_mw"] - saving_mw,
        "ports": [{key: value for key, value in port.items() if key != "code"} for port in ports],
    }
    if args.out:
        args.out.write_text(json.dumps(result, indent=1) + "\n")

    print(f"window {start_ns:g} to {end_ns:g} ns: {window['edges']} rising edges, {window['reset']} in core reset")
    print(f"run 0 to {run_ns:g} ns: {run['edges']} rising edges, {run['reset']} in core reset")
    print(f"{'memory':40} {'port':5} {'enabled':>7} {'duty %':>6} {'in reset':>8} {'run %':>6}")
    for port in ports:
        print(f"{port['memory']:40} {port['port']:5} {port['window_enabled']:7d} "
              f"{100 * port['window_enabled'] / window['edges']:6.1f} {port['window_reset_enabled']:8d} "
              f"{100 * port['run_enabled'] / run['edges']:6.1f}")
    for group in ("staging", "posterior", "check", "survivor"):
        for kind in ("read", "write"):
            chosen = [port for port in ports if port["group"] == group and port["port"] == kind]
            duty = sum(port["window_enabled"] for port in chosen) / (len(chosen) * window["edges"])
            print(f"group {group} {kind}: {len(chosen)} ports, mean duty {100 * duty:.1f} %")
    print(f"clock edge {edge_pj:g} pJ; gating every port's clock pins to its enabled cycles would save "
          f"{saving_mw:.2f} mW of {figures['power_mw']:.2f} mW over the {average_ns:g} ns run, "
          f"leaving {figures['power_mw'] - saving_mw:.2f} mW (estimate)")


if __name__ == "__main__":
    main()
