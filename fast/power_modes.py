#!/usr/bin/env python3
"""Power windows of the decoder's modes, their sign-off configurations and the summary of the runs."""

import argparse
import json
import re
import sys
from pathlib import Path

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
SIGNALS = {"clk": "fec_decoder_tb.clk", "rst_n": "fec_decoder_tb.rst_n", "core_reset": "fec_decoder_tb.dut.core_reset",
           "llr_valid": "fec_decoder_tb.llr_valid", "llr_ready": "fec_decoder_tb.llr_ready",
           "llr_last": "fec_decoder_tb.llr_last", "out_valid": "fec_decoder_tb.out_valid",
           "out_ready": "fec_decoder_tb.out_ready", "out_last": "fec_decoder_tb.out_last",
           "core_busy": "fec_decoder_tb.dut.core_busy", "ldpc_idle": "fec_decoder_tb.dut.ldpc_idle",
           "bcc_idle": "fec_decoder_tb.dut.bcc_idle"}
MODES = ["ldpc", "bcc", "idle"]

# window bounds sit this far after a rising edge, so that sign-off's count, which takes
# changes after from_ns and up to to_ns, holds whole cycles and never meets an edge itself
EDGE_OFFSET_NS = 0.1


def fail(message):
    print(f"power modes: {message}", file=sys.stderr)
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_name(plusargs):
    return run_name(plusargs).replace("=", "_").replace(",", "_")


# probe dumps
def read_dump(path):
    """Values before every rising clock edge, with the dump's last time."""
    if not path.is_file():
        fail(f"no dump {path}")
    scope, names, ns_per_tick = [], {}, None
    lines = iter(path.read_text().splitlines())
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip() or next(lines).strip()
            found = re.match(r"(\d+)\s*(\w+)$", text)
            if not found or found[2] not in UNITS:
                fail(f"{path}: timescale not understood: {text}")
            ns_per_tick = int(found[1]) * UNITS[found[2]]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
        elif words[0] == "$enddefinitions":
            break
    if ns_per_tick is None:
        fail(f"{path}: no timescale in the header")
    wanted = {}
    for code, full_names in names.items():
        for full in full_names:
            for key, signal in SIGNALS.items():
                if full == signal:
                    wanted[code] = key
    if missing := sorted(set(SIGNALS) - set(wanted.values())):
        fail(f"{path}: the dump has no {', '.join(missing)}")

    values = dict.fromkeys(SIGNALS, "x")
    edges, changes, time = [], {}, 0

    def settle():
        if values["clk"] == "0" and changes.get("clk") == "1":
            edges.append((time * ns_per_tick, dict(values)))
        values.update(changes)
        changes.clear()

    for line in lines:
        if not line or line[0] == "$":
            continue
        if line[0] == "#":
            settle()
            time = int(line[1:])
        elif line[0] in "01xzXZ" and line[1:] in wanted:
            changes[wanted[line[1:]]] = line[0].lower()
    settle()
    return edges, time * ns_per_tick


def read_log(path):
    if not path.is_file():
        fail(f"no log {path}")
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not lines or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"{path}: the bench did not pass")
    figures = {}
    for line in lines:
        if found := re.match(r"FIGURE (\w+) (-?\d+)$", line):
            figures[found[1]] = int(found[2])
    if "cycles" not in figures:
        fail(f"{path}: no FIGURE cycles")
    return figures


def analyse(plusargs, dump, log, period_ns):
    figures = read_log(log)
    edges, end_ns = read_dump(dump)
    if len(edges) != figures["cycles"]:
        fail(f"{dump}: {len(edges)} rising clock edges, the bench counted {figures['cycles']} cycles")
    spacing = sorted(b[0] - a[0] for a, b in zip(edges, edges[1:]))
    step_ns = spacing[len(spacing) // 2]
    if abs(step_ns - period_ns) > 0.01 * period_ns or spacing[-1] > 1.01 * step_ns:
        fail(f"{dump}: the clock runs at {step_ns:.4f} ns, from {spacing[0]:.4f} to {spacing[-1]:.4f}, not {period_ns} ns")

    in_beats, out_beats, idle_runs, between = [], [], [], []
    codewords_in = codewords_out = 0
    start = None
    for index, (time, value) in enumerate(edges):
        taken_in = value["llr_valid"] == "1" and value["llr_ready"] == "1"
        taken_out = value["out_valid"] == "1" and value["out_ready"] == "1"
        if taken_in:
            in_beats.append(index)
        if taken_out:
            out_beats.append(index)
        # idle: out of reset, nothing moved on either port, every codeword in has left, no unit busy
        idle = (value["rst_n"] == "1" and value["core_reset"] == "0" and value["core_busy"] == "0"
                and value["out_valid"] == "0" and not taken_in and codewords_in == codewords_out)
        if idle and start is None:
            start, left_before = index, codewords_out
        if not idle and start is not None:
            idle_runs.append((start, index - 1))
            # only a stretch after a codeword's last output beat that ends at the next one's first input beat
            if left_before and taken_in:
                between.append((start, index - 1))
            start = None
        codewords_in += taken_in and value["llr_last"] == "1"
        codewords_out += taken_out and value["out_last"] == "1"
    if start is not None:
        idle_runs.append((start, len(edges) - 1))
    if not out_beats:
        fail(f"{dump}: no output beat")

    first, last = out_beats[0], out_beats[-1]
    longest = max(between, key=lambda run: run[1] - run[0], default=None)
    longest_any = max(idle_runs, key=lambda run: run[1] - run[0], default=None)
    result = {"run": run_name(plusargs), "plusargs": plusargs, "dump": str(dump), "log": str(log),
              "figures": figures, "clock_ns": round(step_ns, 4), "dump_end_ns": end_ns,
              "input_beats": len(in_beats), "output_beats": len(out_beats), "codewords": codewords_out,
              "first_output_ns": edges[first][0], "last_output_ns": edges[last][0],
              "output_cycles": last - first,
              "ldpc_busy_edges": sum(edges[i][1]["ldpc_idle"] != "1" for i in range(first, last + 1)),
              "bcc_busy_edges": sum(edges[i][1]["bcc_idle"] != "1" for i in range(first, last + 1))}
    for key, stretch in (("idle", longest), ("idle_any", longest_any)):
        if stretch:
            result[key] = {"first_ns": edges[stretch[0]][0], "last_ns": edges[stretch[1]][0],
                           "cycles": stretch[1] - stretch[0]}
    if in_beats:
        # the bench's own workload figures: the first input beat's edge and one past the last output beat's
        result["first_input_ns"] = edges[in_beats[0]][0]
        result["workload_start_ns"] = int(edges[in_beats[0]][0] + 1e-6)
        result["workload_end_ns"] = int(edges[last][0] + 1e-6) + 1
    result["edges"] = [round(time, 4) for time, _ in edges]
    return result


def window(first_ns, last_ns):
    return {"from_ns": round(first_ns + EDGE_OFFSET_NS, 4), "to_ns": round(last_ns + EDGE_OFFSET_NS, 4)}


def edges_within(edges, from_ns, to_ns):
    return sum(from_ns < time <= to_ns for time in edges)


def find_windows(args):
    runs = [analyse(plusargs, args.dumps / f"{file_name(plusargs)}.vcd", args.dumps / f"{file_name(plusargs)}.log",
                    args.period_ns) for plusargs in args.runs]
    by_name = {run["run"]: run for run in runs}
    for wanted in (args.ldpc_run, args.bcc_run):
        if run_name(wanted) not in by_name:
            fail(f"the run {wanted} was not probed")

    # ldpc: the bench's own figures, found again in the dump
    ldpc = by_name[run_name(args.ldpc_run)]
    for key in ("workload_start_ns", "workload_end_ns"):
        if ldpc["figures"].get(key) != ldpc.get(key):
            fail(f"{ldpc['run']}: the bench printed {key} {ldpc['figures'].get(key)}, the dump gives {ldpc.get(key)}")
    if args.report:
        figures = json.loads(args.report.read_text())["figures"]
        for key in ("workload_start_ns", "workload_end_ns", "cycles"):
            own = ldpc["figures"][key]
            if figures.get(f"bench_{key}") != own:
                fail(f"{args.report} gives bench_{key} {figures.get('bench_' + key)}, the probe run {own}")
    windows = {"ldpc": {"run": ldpc["run"], "plusargs": ldpc["plusargs"], "from_ns": "workload_start_ns",
                        "to_ns": "workload_end_ns", "first_ns": ldpc["workload_start_ns"],
                        "last_ns": ldpc["workload_end_ns"],
                        "cycles": edges_within(ldpc["edges"], ldpc["workload_start_ns"], ldpc["workload_end_ns"])}}

    # bcc: first to last output beat, with the LDPC engine idle throughout
    bcc = by_name[run_name(args.bcc_run)]
    if bcc["ldpc_busy_edges"]:
        fail(f"{bcc['run']}: the LDPC engine is busy at {bcc['ldpc_busy_edges']} edges between the output beats")
    if bcc["output_cycles"] < args.min_cycles:
        fail(f"{bcc['run']}: {bcc['output_cycles']} cycles from the first to the last output beat, "
             f"{args.min_cycles} needed")
    windows["bcc"] = {"run": bcc["run"], "plusargs": bcc["plusargs"], "first_ns": bcc["first_output_ns"],
                      "last_ns": bcc["last_output_ns"], "cycles": bcc["output_cycles"],
                      **window(bcc["first_output_ns"], bcc["last_output_ns"])}

    # idle: the longest stretch between two codewords that reaches the length, else the longest out
    # of reset with no codeword in the decoder, which the runs hold only before their first codeword
    windows["idle"] = None
    for key in ("idle", "idle_any"):
        idle = max((run for run in runs if key in run), key=lambda run: run[key]["cycles"], default=None)
        if idle and idle[key]["cycles"] >= args.min_cycles:
            windows["idle"] = {"run": idle["run"], "plusargs": idle["plusargs"], **idle[key],
                               "kind": "between codewords" if key == "idle" else "before the first codeword",
                               **window(idle[key]["first_ns"], idle[key]["last_ns"])}
            break

    for mode, found in windows.items():
        if found and found["cycles"] != (counted := edges_within(by_name[found["run"]]["edges"],
                                                                 *window_bounds(found))):
            fail(f"{mode}: the window holds {counted} rising edges, {found['cycles']} cycles expected")

    print(f"{args.design} at {args.period_ns} ns (clock edges every {runs[0]['clock_ns']} ns)")
    print(f"{'run':24} {'cycles':>7} {'in':>6} {'out':>6} {'first out':>10} {'last out':>10} {'span':>6} "
          f"{'bcc busy':>8} {'idle between codewords':>27} {'idle anywhere':>27}")
    for run in runs:
        idle_text = [f"{run[key]['cycles']:6} {run[key]['first_ns']:10.3f} {run[key]['last_ns']:10.3f}"
                     if key in run else "-" for key in ("idle", "idle_any")]
        print(f"{run['run']:24} {run['figures']['cycles']:7} {run['input_beats']:6} {run['output_beats']:6} "
              f"{run['first_output_ns']:10.3f} {run['last_output_ns']:10.3f} {run['output_cycles']:6} "
              f"{run['bcc_busy_edges']:8} {idle_text[0]:>27} {idle_text[1]:>27}")
    for mode, found in windows.items():
        if found:
            print(f"{mode}: {found['run']}, {found['first_ns']} to {found['last_ns']} ns, {found['cycles']} cycles"
                  + (f", {found['kind']}" if "kind" in found else ""))
        else:
            print(f"{mode}: no run holds {args.min_cycles} idle cycles out of reset with no codeword in the decoder")
    for run in runs:
        del run["edges"]
    args.out.write_text(json.dumps({"design": args.design, "period_ns": args.period_ns, "min_cycles": args.min_cycles,
                                    "windows": windows, "runs": runs}, indent=1) + "\n")


def window_bounds(found):
    if isinstance(found["from_ns"], str):
        return found["first_ns"], found["last_ns"]
    return found["from_ns"], found["to_ns"]


# configurations
def toml_value(value):
    return json.dumps(value) if isinstance(value, str) else repr(value)


def write_configs(args):
    windows = json.loads(args.windows.read_text())["windows"]
    if not Path(args.base).is_file():
        fail(f"no configuration {args.base}")
    args.out.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        path = args.out / f"{args.design}_{mode}.toml"
        found = windows[mode]
        if not found:
            path.unlink(missing_ok=True)
            print(f"{path}: not written, no {mode} window")
            continue
        lines = [f"include = {toml_value(args.base)}", f"name = {toml_value(f'{args.design}_{mode}')}", "",
                 "[power]", f"workload = {toml_value(found['plusargs'])}",
                 f"from_ns = {toml_value(found['from_ns'])}", f"to_ns = {toml_value(found['to_ns'])}"]
        text = "\n".join(lines) + "\n"
        # an unchanged configuration keeps its time, so that make does not repeat its run
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)
        print(f"{path}: {found['plusargs']}, {found['from_ns']} to {found['to_ns']}")


# summary of the runs
def drops(report):
    result = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        if found := re.match(r"drop/(\w+)$", item["name"]):
            result[found[1]] = float(re.match(r"([\d.]+) %", item["text"])[1])
    return result


def counted_window(report):
    for note in report["checks"].get("power", {}).get("notes", []):
        if found := re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note):
            return float(found[1]), float(found[2])
    return None


def activity_clock(run_folder):
    log = run_folder / "activity" / "run.log"
    if not log.is_file():
        fail(f"no {log}")
    text = log.read_text()
    found = re.search(r"^SIGNOFF clock clk ([\d.]+) (\d+)$", text, re.M)
    if not found:
        fail(f"{log}: no clock line")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}
    return float(found[1]), int(found[2]), figures


def summarize(args):
    rows = []
    for entry in args.runs:
        design, windows_path, *signed_path = entry.split(":")
        signed = json.loads(Path(signed_path[0]).read_text()) if signed_path else None
        windows = json.loads(Path(windows_path).read_text())
        probes = {run["run"]: run for run in windows["runs"]}
        for mode in MODES:
            found = windows["windows"][mode]
            name = f"{design}_{mode}"
            folder = args.signoff / name
            if not found:
                rows.append({"name": name, "design": design, "mode": mode, "status": "no window"})
                continue
            report_path = folder / "report.json"
            split_path = args.splits / f"{name}.json"
            if not report_path.is_file() or not split_path.is_file():
                fail(f"{name}: no {report_path if not report_path.is_file() else split_path}")
            report = json.loads(report_path.read_text())
            split = json.loads(split_path.read_text())
            for check in ("power", "ir"):
                if report["checks"].get(check, {}).get("status") != "pass":
                    fail(f"{name}: the {check} check did not pass ({report['checks'].get(check, {}).get('status')})")

            # the gate-level run that gave the activity must be the probe's run, cycle for cycle,
            # and sign-off must have counted over the window that the probe found
            clock_ns, periods, figures = activity_clock(folder)
            probe = probes[found["run"]]
            if (figures != probe["figures"] or periods != probe["figures"]["cycles"] - 1
                    or abs(clock_ns - probe["clock_ns"]) > 1e-3):
                fail(f"{name}: the activity run printed {figures} and {periods} clock periods of {clock_ns} ns, "
                     f"the probe run {probe['figures']} at {probe['clock_ns']} ns")
            counted = counted_window(report)
            expected = (probe["figures"][found["from_ns"]], probe["figures"][found["to_ns"]]) \
                if isinstance(found["from_ns"], str) else (found["from_ns"], found["to_ns"])
            if counted is None or any(abs(a - b) > 0.01 for a, b in zip(counted, expected)):
                fail(f"{name}: sign-off counted the activity over {counted} ns, the window is {expected}")

            figures = report["figures"]
            specification = split["by_kind"]["register-file figure of the specification"]
            rows.append({"name": name, "design": design, "mode": mode, "status": "measured", "run": found["run"],
                         "first_ns": found["first_ns"], "last_ns": found["last_ns"], "cycles": found["cycles"],
                         "clock_ns": clock_ns, "power_mw": figures["power_mw"],
                         "liberty_mw": figures["power_mw"] - specification, "macro_mw": specification,
                         "window_ns": figures.get("workload_ns"), "energy_nj": figures.get("workload_energy_nj"),
                         "ir_drop_pct": drops(report), "folder": str(folder)})
            if mode == "ldpc" and signed:
                rows[-1].update({"whole_power_mw": signed["figures"]["power_mw"],
                                 "whole_workload_ns": signed["figures"]["workload_ns"],
                                 "whole_verdict": signed["verdict"], "whole_report": signed_path[0]})

    print(f"{'analysis':18} {'run':20} {'window (ns)':>19} {'cycles':>6} {'power':>7} {'liberty':>8} {'spec':>5} "
          f"{'VDD %':>6} {'VSS %':>6}")
    for row in rows:
        if row["status"] != "measured":
            print(f"{row['name']:18} {row['status']}")
            continue
        print(f"{row['name']:18} {row['run']:20} {row['first_ns']:9.3f}-{row['last_ns']:9.3f} {row['cycles']:6} "
              f"{row['power_mw']:7.2f} {row['liberty_mw']:8.2f} {row['macro_mw']:5.1f} "
              f"{row['ir_drop_pct'].get('VDD', float('nan')):6.3f} {row['ir_drop_pct'].get('VSS', float('nan')):6.3f}")
        if "whole_power_mw" in row:
            print(f"{'':18} whole run (0 to {row['whole_workload_ns']} ns): {row['whole_power_mw']:.2f} mW, "
                  f"verdict {row['whole_verdict']}, {row['whole_report']}")
    args.out.write_text(json.dumps(rows, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="the LDPC, BCC and idle windows of one design from probe dumps")
    windows.add_argument("--design", required=True)
    windows.add_argument("--period-ns", type=float, required=True)
    windows.add_argument("--dumps", type=Path, required=True, help="folder of the probe runs' dumps and logs")
    windows.add_argument("--runs", nargs="+", required=True, help="plusargs of every probed run")
    windows.add_argument("--ldpc-run", default="+test=workload")
    windows.add_argument("--bcc-run", required=True)
    windows.add_argument("--min-cycles", type=int, required=True, help="shortest BCC and idle window, in clock cycles")
    windows.add_argument("--report", type=Path, help="a sign-off report of the workload to compare with")
    windows.add_argument("--out", type=Path, required=True)

    configs = commands.add_parser("configs", help="a configuration for each window, including a committed one")
    configs.add_argument("--design", required=True)
    configs.add_argument("--base", required=True)
    configs.add_argument("--windows", type=Path, required=True)
    configs.add_argument("--out", type=Path, required=True)

    summary = commands.add_parser("summary", help="figures of the sign-off runs and their splits")
    summary.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off runs")
    summary.add_argument("--splits", type=Path, required=True, help="folder of the splits")
    summary.add_argument("--runs", nargs="+", required=True, help="DESIGN:WINDOWS.json, and :REPORT.json of its whole sign-off run where there is one")
    summary.add_argument("--out", type=Path, required=True)

    args = parser.parse_args()
    {"windows": find_windows, "configs": write_configs, "summary": summarize}[args.command](args)


if __name__ == "__main__":
    main()
