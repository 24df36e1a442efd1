#!/usr/bin/env python3
"""Agreement of the block's hand-off views with each other and with the block's own timing."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_def_pins, pin_rows  # noqa: E402
from abstract_lef import pin_openings  # noqa: E402

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SUPPLIES = ("VDD", "VSS")
SESSION_TIMEOUT = 1800


class Check:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS {text}")


def expand(name, high, low):
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


# views as read

def netlist_ports(path, design):
    """Bit-level ports and their directions from the module header of a netlist."""
    ports = {}
    with open(path) as handle:
        text = handle.read(4_000_000)
    start = re.search(rf"^module\s+{re.escape(design)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {design}")
    body = text[start.end():]
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body, re.M):
        if high:
            for bit in expand(name, int(high), int(low)):
                ports[bit] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: no port declarations")
    return ports


def read_lef(path, design):
    """Size, pins with direction, use and shapes (microns), and obstruction layers of a block's LEF."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = {}
    obstructions = set()
    inside = False
    pin = None
    section = None
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == design
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] in pins:
            section = None
        elif words[0] == "END" and len(words) > 1 and words[1] == design:
            inside = False
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif words[0] == "RECT" and section == "pin":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if size is None or not pins:
        raise ValueError(f"{path}: no MACRO {design} with SIZE and pins")
    return size, pins, obstructions


def read_liberty(path):
    """Pins of the one cell of a timing model: direction, clock flag and the arcs' types and related pins."""
    with open(path) as handle:
        text = handle.read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"([^"]+)"\s*\)', text)]
    if not starts:
        raise ValueError(f"{path}: no pins")
    pins = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        block = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no direction")
        arcs = re.findall(r'timing\s*\(\s*\)\s*\{\s*(?:related_pin\s*:\s*"([^"]+)"\s*;\s*)?'
                          r'(?:timing_sense\s*:\s*\w+\s*;\s*)?timing_type\s*:\s*(\w+)', block)
        pins[name] = {
            "direction": direction.group(1),
            "clock": re.search(r"\bclock\s*:\s*true", block) is not None,
            "arcs": [(kind, related) for related, kind in arcs],
        }
    return cells[0], pins


# sessions

def run(command, log, timeout=SESSION_TIMEOUT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            handle.write(f"{error}\n")
            return None
    return result.returncode


def start(command, log):
    handle = open(log, "w")
    try:
        return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle
    except OSError as error:
        handle.write(f"{error}\n")
        handle.close()
        return None, None


SLACK_DUMP = """
foreach port [get_ports *] {
  puts "SLACK [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "SLACK DONE"
"""


def read_slacks(log):
    slacks = {}
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["SLACK", "DONE"]:
                done = True
            elif len(words) == 4 and words[0] == "SLACK":
                slacks[words[1]] = tuple(parse_slack(value) for value in words[2:])
    if not done:
        raise ValueError(f"{log}: the session stopped before its slack list")
    return slacks


def parse_slack(value):
    try:
        number = float(value)
    except ValueError:
        return None
    return None if math.isinf(number) or abs(number) > 1e20 else number


def compare_sdc(path, out):
    """The functional integration constraints without drivers, for both timers alike.

    The derates stay on both sides. The model was written under them, and its setup and hold arcs
    carry them already, which cell delay derates leave untouched; its clock-to-output arcs are plain
    delays, which take the derate at the top as the block's own paths do.
    """
    with open(path) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if not line.lstrip().startswith("set_driving_cell")]
    if len(kept) == len(lines) or not any(line.lstrip().startswith("set_timing_derate") for line in kept):
        raise ValueError(f"{path}: no set_driving_cell or no set_timing_derate line")
    with open(out, "w") as handle:
        handle.writelines(kept)


def held_ports(path):
    """Clock ports, ports under case analysis and ports whose paths carry a delay bound of their own."""
    held = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            reason = {"create_clock": "clock", "set_case_analysis": "case analysis",
                      "set_max_delay": "delay bound"}.get(words[0])
            if reason is None:
                continue
            if words[0] == "set_max_delay" and "-from" in words and "[get_ports" not in \
                    line.split("-from", 1)[1].split("-to", 1)[0]:
                continue
            for name in re.findall(r"\[get_ports \{?([^\]}]+)\}?\]", line):
                for port in name.split():
                    held[port] = reason
    return held


def wrapper(design, ports, path):
    names = []
    declarations = []
    buses = {}
    for port, direction in ports.items():
        if port in SUPPLIES:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            buses.setdefault(match.group(1), [direction, []])[1].append(int(match.group(2)))
        else:
            names.append(port)
            declarations.append(f"  {direction} {port};")
    for name, (direction, bits) in buses.items():
        names.append(name)
        declarations.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
    with open(path, "w") as handle:
        handle.write(f"module {design}_wrapper ({', '.join(names)});\n")
        handle.write("\n".join(declarations) + "\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        handle.write(f"  {design} block ({connections});\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--odb", required=True, help="final database, for the block's own timing")
    parser.add_argument("--timer", required=True, help="OpenROAD or a tool that takes its commands")
    parser.add_argument("--sta", required=True, help="OpenSTA")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    # with the same constraints on both sides only the table lookups of loads and slews differ
    # (within 0.4 ps on the 1.0 views), so a port more than 1 ps off is the model's fault
    parser.add_argument("--tighter", type=float, default=1.0,
                        help="ps by which a model's port slack may fall short of the block's")
    parser.add_argument("--looser", type=float, default=1.0,
                        help="ps by which a model's port slack may exceed the block's")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers' spacing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    check = Check()
    os.makedirs(args.work, exist_ok=True)
    view = os.path.join(args.views, args.design)
    files = {
        "netlist": f"{view}.v",
        "lef": f"{view}.lef",
        "gds": f"{view}.gds",
        "pins": f"{view}_pins.csv",
        **{f"lib_{corner}": f"{view}_{corner}.lib" for corner in CORNERS},
        **{f"spef_{corner}": f"{view}_{corner}.spef" for corner in CORNERS},
        **{f"sdc_{mode}": f"{view}_{mode}.sdc" for mode in MODES},
    }
    missing = [path for path in list(files.values()) + [args.def_file, args.odb] if not os.path.isfile(path)
               or os.path.getsize(path) == 0]
    for path in missing:
        check.miss(f"no view or input {path}")
    if missing:
        print("VIEWS CHECK FAIL")
        return 1
    libs = {"slow": args.slow_libs, "fast": args.fast_libs}

    try:
        netlist = netlist_ports(files["netlist"], args.design)
        size, lef_pins, obstructions = read_lef(files["lef"], args.design)
        units, die, def_pins = read_def_pins(args.def_file)
        rows = pin_rows(args.def_file)
        with open(files["pins"]) as handle:
            csv_rows = {row["pin"]: row for row in csv.DictReader(handle)}
        models = {corner: read_liberty(files[f"lib_{corner}"]) for corner in CORNERS}
        with open(files["gds"], "rb") as handle:
            gds_head = handle.read(4)
    except (OSError, ValueError, KeyError, IndexError) as error:
        check.miss(f"unreadable view: {error}")
        print("VIEWS CHECK FAIL")
        return 1

    # ports
    signal = {
        "netlist": {name: direction for name, direction in netlist.items() if name not in SUPPLIES},
        "LEF": {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")},
        "DEF": {name: pin["direction"].lower() for name, pin in def_pins.items()
                if not pin["special"] and pin["use"] not in ("POWER", "GROUND")},
        "pin order": {name: row["direction"] for name, row in csv_rows.items()},
    }
    for corner in CORNERS:
        cell, pins = models[corner]
        if cell != args.design:
            check.miss(f"{corner} model: cell {cell}, not {args.design}")
        signal[f"{corner} model"] = {name: pin["direction"] for name, pin in pins.items()}
    reference = signal["netlist"]
    before = len(check.misses)
    for view_name, ports in signal.items():
        extra = sorted(set(ports) - set(reference))
        absent = sorted(set(reference) - set(ports))
        turned = sorted(name for name in set(ports) & set(reference) if ports[name] != reference[name])
        for kind, names in (("extra", extra), ("missing", absent), ("direction differs", turned)):
            if names:
                check.miss(f"{view_name} ports {kind} against the netlist: {' '.join(names[:8])}"
                           f"{' ...' if len(names) > 8 else ''} ({len(names)})")
    if len(check.misses) == before:
        print(f"ports: {len(reference)} signal ports alike in {', '.join(signal)}")

    # supplies
    for supply in SUPPLIES:
        if supply not in netlist:
            check.miss(f"netlist has no supply port {supply}")
        pin = lef_pins.get(supply)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            check.miss(f"LEF has no supply pin {supply}")
        elif {shape[0] for shape in pin["shapes"]} != {"M9"}:
            check.miss(f"LEF supply pin {supply} not on M9 alone")
        if supply not in def_pins:
            check.miss(f"DEF has no supply pin {supply}")

    # outline, pin shapes and obstructions
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if any(abs(a - b) > 0.5 / units for a, b in zip(size, die_size)):
        check.miss(f"LEF size {size} differs from the DEF die {die_size}")
    moved = 0
    for name, pin in def_pins.items():
        if name not in lef_pins:
            continue
        placed = sorted((layer, (x1 - die[0]) / units, (y1 - die[1]) / units, (x2 - die[0]) / units,
                         (y2 - die[1]) / units) for layer, x1, y1, x2, y2 in pin["shapes"])
        written = sorted(lef_pins[name]["shapes"])
        same = len(placed) == len(written) and all(
            a[0] == b[0] and all(abs(p - q) <= 0.5 / units for p, q in zip(a[1:], b[1:]))
            for a, b in zip(placed, written))
        if not same:
            moved += 1
            if moved <= 5:
                check.miss(f"LEF pin {name} {written[:1]} differs from the DEF {placed[:1]}")
    print(f"pin shapes: {len(def_pins) - moved} of {len(def_pins)} LEF pins equal to the DEF")
    for row in rows:
        written = csv_rows.get(row["pin"])
        if written is None:
            continue
        if (written["edge"], written["layer"], int(written["order"])) != (row["edge"], row["layer"], row["order"]) \
                or abs(float(written["x_um"]) - row["x_um"]) > 0.001 or abs(float(written["y_um"]) - row["y_um"]) > 0.001:
            check.miss(f"pin order row of {row['pin']} differs from the DEF")
    metals = {f"M{level}" for level in range(1, 10)}
    if not metals <= obstructions:
        check.miss(f"LEF obstructions lack {' '.join(sorted(metals - obstructions))}")
    try:
        openings = pin_openings(files["lef"], args.tech_lef, args.design)
    except (OSError, ValueError) as error:
        openings = [f"unreadable: {error}"]
    for text in openings:
        check.miss(f"abstract opening: {text}")
    if not openings:
        print("abstract openings: every signal pin open on its own layer, supply pins open on M9")
    if gds_head != b"\x00\x06\x00\x02":
        check.miss(f"{files['gds']} does not begin with a GDS header")

    # block and model timed alike, one corner a session
    compare = os.path.join(args.work, "compare.sdc")
    try:
        compare_sdc(files["sdc_func"], compare)
    except (OSError, ValueError) as error:
        check.miss(f"integration SDC: {error}")
        print("VIEWS CHECK FAIL")
        return 1
    wrapper(args.design, netlist, os.path.join(args.work, "wrapper.v"))
    flat_logs = {}
    for corner in CORNERS:
        script = os.path.join(args.work, f"flat_{corner}.tcl")
        with open(script, "w") as handle:
            for lib in libs[corner]:
                handle.write(f"read_liberty {lib}\n")
            handle.write(f"read_db {args.odb}\nread_sdc {compare}\nread_spef {files[f'spef_{corner}']}\n")
            handle.write("set_propagated_clock [all_clocks]\n" + SLACK_DUMP)
        flat_logs[corner] = os.path.join(args.work, f"flat_{corner}.log")
        code = run([args.timer, "-exit", "-no_splash", "-threads", str(args.threads), script], flat_logs[corner])
        if code != 0:
            check.miss(f"block timing at {corner} ended with {code}: {flat_logs[corner]}")

    sessions = {}
    for corner in CORNERS:
        script = os.path.join(args.work, f"model_{corner}.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_liberty {files[f'lib_{corner}']}\n")
            handle.write(f"read_verilog {os.path.join(args.work, 'wrapper.v')}\n")
            handle.write(f"link_design {args.design}_wrapper\nread_sdc {compare}\n")
            handle.write("set_propagated_clock [all_clocks]\n" + SLACK_DUMP)
        sessions[f"model_{corner}"] = script
    for mode in MODES:
        script = os.path.join(args.work, f"sdc_{mode}.tcl")
        with open(script, "w") as handle:
            for lib in libs["slow"]:
                handle.write(f"read_liberty {lib}\n")
            handle.write(f"read_verilog {files['netlist']}\nlink_design {args.design}\n")
            handle.write(f'puts "SDC START"\nread_sdc {files[f"sdc_{mode}"]}\nputs "SDC END"\n')
        sessions[f"sdc_{mode}"] = script
    running = {}
    for name, script in sessions.items():
        process, handle = start([args.sta, "-no_splash", "-exit", script], os.path.join(args.work, f"{name}.log"))
        running[name] = (process, handle)
    codes = {}
    for name, (process, handle) in running.items():
        if process is None:
            codes[name] = None
            continue
        try:
            codes[name] = process.wait(timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            codes[name] = None
        handle.close()
    for name, code in codes.items():
        if code != 0:
            check.miss(f"session {name} ended with {code}: {os.path.join(args.work, name + '.log')}")

    # integration constraints: read without a warning or error
    for mode in MODES:
        log = os.path.join(args.work, f"sdc_{mode}.log")
        with open(log) as handle:
            text = handle.read()
        if "SDC START" not in text or "SDC END" not in text:
            check.miss(f"{mode} integration SDC was not read to its end: {log}")
            continue
        reading = text.split("SDC START", 1)[1].split("SDC END", 1)[0]
        complaints = [line for line in reading.splitlines() if re.search(r"warning|error", line, re.I)]
        for line in complaints[:5]:
            check.miss(f"{mode} integration SDC: {line.strip()}")
        if not complaints:
            print(f"integration SDC, {mode}: read on the final netlist without a warning")

    # model arcs: clocks with their insertion delay, every port that the block times against its clock;
    # then per-port slack of the model against the block, setup and hold
    held = held_ports(compare)
    print("left out of the slack comparison: " + ", ".join(
        f"{port} ({reason})" for port, reason in sorted(held.items())))
    for corner in CORNERS:
        try:
            flat = read_slacks(flat_logs[corner])
            model = read_slacks(os.path.join(args.work, f"model_{corner}.log"))
        except (OSError, ValueError) as error:
            check.miss(str(error))
            continue
        _, pins = models[corner]
        for name, pin in pins.items():
            kinds = {kind for kind, _ in pin["arcs"]}
            timed = flat.get(name, (None, None))[0] is not None
            if pin["clock"]:
                if not {"max_clock_tree_path", "min_clock_tree_path"} <= kinds:
                    check.miss(f"{corner} model: clock {name} without its insertion delay")
            elif timed and pin["direction"] == "input" and not ({"setup_rising", "setup_falling"} & kinds):
                check.miss(f"{corner} model: input {name} has no setup arc")
            elif timed and pin["direction"] == "output" and not ({"rising_edge", "falling_edge"} & kinds):
                check.miss(f"{corner} model: output {name} has no clock-to-output arc")
        gaps = {"setup": [], "hold": []}
        for port in sorted(set(reference) - set(held)):
            for index, side in enumerate(("setup", "hold")):
                block_slack = flat.get(port, (None, None))[index]
                model_slack = model.get(port, (None, None))[index]
                if block_slack is None and model_slack is None:
                    continue
                if block_slack is None or model_slack is None:
                    check.miss(f"{corner} {side} {port}: block {block_slack}, model {model_slack}")
                    continue
                gap = model_slack - block_slack
                gaps[side].append((gap, port))
                if gap < -args.tighter or gap > args.looser:
                    check.miss(f"{corner} {side} {port}: model slack {model_slack:.1f} ps, "
                               f"block {block_slack:.1f} ps")
        for side in ("setup", "hold"):
            if not gaps[side]:
                check.miss(f"{corner} {side}: no port timed")
                continue
            low, high = min(gaps[side]), max(gaps[side])
            print(f"model {corner} {side}: {len(gaps[side])} ports, model minus block from "
                  f"{low[0]:+.1f} ps ({low[1]}) to {high[0]:+.1f} ps ({high[1]}), "
                  f"allowed -{args.tighter:g} to +{args.looser:g}")

    if check.misses:
        print(f"VIEWS CHECK FAIL ({len(check.misses)} misses)")
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
