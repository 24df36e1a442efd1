#!/usr/bin/env python3
"""Agreement of the block's hand-off views with each other and with the block's own timing."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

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


def run_all(sessions, parallel):
    """Exit code of each session {name: (command, log)}, with at most parallel of them at once."""
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = {name: pool.submit(run, command, log) for name, (command, log) in sessions.items()}
    return {name: future.result() for name, future in futures.items()}


def slack_dump(tag):
    return (f'foreach port [get_ports *] {{\n'
            f'  puts "SLACK {tag} [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"\n'
            f'}}\nputs "SLACK {tag} DONE"\n')


def read_slacks(log, tag):
    slacks = {}
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["SLACK", tag, "DONE"]:
                done = True
            elif len(words) == 5 and words[:2] == ["SLACK", tag]:
                slacks[words[2]] = tuple(parse_slack(value) for value in words[3:])
    if not done:
        raise ValueError(f"{log}: the session stopped before its {tag} slack list")
    return slacks


def parse_slack(value):
    try:
        number = float(value)
    except ValueError:
        return None
    return None if math.isinf(number) or abs(number) > 1e20 else number


def compare_sdc(path, out, drivers):
    """An integration SDC split into its drivers and the rest, so that both timers can read it without them.

    The derates stay on both sides. The model was written under them, and its setup and hold arcs
    carry them already, which cell delay derates leave untouched; its clock-to-output arcs are plain
    delays, which take the derate at the top as the block's own paths do.
    """
    with open(path) as handle:
        lines = handle.readlines()
    driving = [line for line in lines if line.lstrip().startswith("set_driving_cell")]
    kept = [line for line in lines if not line.lstrip().startswith("set_driving_cell")]
    if not driving or not any(line.lstrip().startswith("set_timing_derate") for line in kept):
        raise ValueError(f"{path}: no set_driving_cell or no set_timing_derate line")
    with open(out, "w") as handle:
        handle.writelines(kept)
    with open(drivers, "w") as handle:
        handle.writelines(driving)


def compare_slacks(check, label, first, second, ports, tighter, looser, names):
    """Per-port setup and hold slack of first against second; the gaps of each side, smallest and largest."""
    ranges = {}
    for index, side in enumerate(("setup", "hold")):
        gaps = []
        for port in ports:
            value = first.get(port, (None, None))[index]
            reference = second.get(port, (None, None))[index]
            if value is None and reference is None:
                continue
            if value is None or reference is None:
                check.miss(f"{label} {side} {port}: {names[0]} {value}, {names[1]} {reference}")
                continue
            gap = value - reference
            gaps.append((gap, port))
            if gap < -tighter or gap > looser:
                check.miss(f"{label} {side} {port}: {names[0]} slack {value:.1f} ps, {names[1]} {reference:.1f} ps")
        if not gaps:
            check.miss(f"{label} {side}: no port timed")
            continue
        ranges[side] = (min(gaps), max(gaps), len(gaps))
    return ranges


def worst(slacks, ports, index):
    timed = [(slacks[port][index], port) for port in ports if port in slacks and slacks[port][index] is not None]
    return min(timed) if timed else None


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
    parser.add_argument("--block-sdc", nargs="+", required=True, metavar="MODE=SDC",
                        help="the block's own constraints of each mode, read in their sign-off mode")
    # the integration SDC takes the early and late arrival of the register that the block's own SDC
    # counts from, rounded to 0.1 ps, so a port more than 1 ps off is the integration SDC's fault
    parser.add_argument("--sdc-tolerance", type=float, default=1.0,
                        help="ps by which a port slack under the integration SDC may differ from the block's own")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers' spacing")
    parser.add_argument("--threads", type=int, default=4, help="threads of each block timing session")
    parser.add_argument("--jobs", type=int, default=2, help="block timing sessions at once")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    check = Check()
    os.makedirs(args.work, exist_ok=True)
    block_sdc = dict(entry.split("=", 1) for entry in args.block_sdc if "=" in entry)
    for mode in MODES:
        if mode not in block_sdc:
            check.miss(f"no own SDC of mode {mode} among {' '.join(args.block_sdc)}")
    scenes = [(mode, corner) for mode in MODES for corner in CORNERS]
    view = os.path.join(args.views, args.design)
    files = {
        "netlist": f"{view}.v",
        "lef": f"{view}.lef",
        "gds": f"{view}.gds",
        "pins": f"{view}_pins.csv",
        **{f"lib_{mode}_{corner}": f"{view}_{corner}.lib" if mode == "func" else f"{view}_{mode}_{corner}.lib"
           for mode, corner in scenes},
        **{f"spef_{corner}": f"{view}_{corner}.spef" for corner in CORNERS},
        **{f"sdc_{mode}_{corner}": f"{view}_{mode}_{corner}.sdc" for mode, corner in scenes},
    }
    missing = [path for path in list(files.values()) + list(block_sdc.values()) + [args.def_file, args.odb]
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        check.miss(f"no view or input {path}")
    if check.misses:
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
        models = {scene: read_liberty(files["lib_{}_{}".format(*scene)]) for scene in scenes}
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
    for mode, corner in scenes:
        cell, pins = models[mode, corner]
        if cell != args.design:
            check.miss(f"{mode} {corner} model: cell {cell}, not {args.design}")
        signal[f"{mode} {corner} model"] = {name: pin["direction"] for name, pin in pins.items()}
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

    # each integration SDC split into its drivers and the rest
    wrapper(args.design, netlist, os.path.join(args.work, "wrapper.v"))
    compare = {}
    unsplit = 0
    for mode, corner in scenes:
        name = f"{mode}_{corner}"
        compare[mode, corner] = (os.path.join(args.work, f"compare_{name}.sdc"),
                                 os.path.join(args.work, f"drivers_{name}.sdc"))
        try:
            compare_sdc(files[f"sdc_{name}"], *compare[mode, corner])
        except (OSError, ValueError) as error:
            check.miss(f"integration SDC: {error}")
            unsplit += 1
    if unsplit:
        print(f"VIEWS CHECK FAIL ({len(check.misses)} misses)")
        return 1

    # the routed block at each mode and corner: under the integration SDC without and then with its
    # drivers, and under its own SDC in the sign-off mode, which counts the port budgets from the tree.
    # The own SDC's output budgets take the reconvergence credit between the launching register and
    # the reference register, which no top can give, so it is also timed without that credit.
    timer_sessions = {}
    for mode, corner in scenes:
        name = f"{mode}_{corner}"
        reading = "".join(f"read_liberty {lib}\n" for lib in libs[corner]) + f"read_db {args.odb}\n"
        script = os.path.join(args.work, f"flat_{name}.tcl")
        with open(script, "w") as handle:
            handle.write(reading + f"read_sdc {compare[mode, corner][0]}\nread_spef {files[f'spef_{corner}']}\n"
                         "set_propagated_clock [all_clocks]\n" + slack_dump("bare")
                         + f"source {compare[mode, corner][1]}\n" + slack_dump("driven"))
        timer_sessions[f"flat_{name}"] = script
        script = os.path.join(args.work, f"own_{name}.tcl")
        with open(script, "w") as handle:
            handle.write(reading + f"read_spef {files[f'spef_{corner}']}\nset ::env(SIGNOFF_MODE) {mode}\n"
                         f"set ::clock_tree_built 1\nread_sdc {block_sdc[mode]}\n"
                         "set_propagated_clock [all_clocks]\n" + slack_dump("own")
                         + "set sta_crpr_enabled 0\n" + slack_dump("uncredited"))
        timer_sessions[f"own_{name}"] = script

    # the models under the same SDC as the block without drivers, and each integration SDC read on its own
    sta_sessions = {}
    for mode, corner in scenes:
        name = f"{mode}_{corner}"
        script = os.path.join(args.work, f"model_{name}.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_liberty {files[f'lib_{name}']}\n")
            handle.write(f"read_verilog {os.path.join(args.work, 'wrapper.v')}\n")
            handle.write(f"link_design {args.design}_wrapper\nread_sdc {compare[mode, corner][0]}\n")
            handle.write("set_propagated_clock [all_clocks]\n" + slack_dump("model"))
        sta_sessions[f"model_{name}"] = script
        script = os.path.join(args.work, f"sdc_{name}.tcl")
        with open(script, "w") as handle:
            for lib in libs[corner]:
                handle.write(f"read_liberty {lib}\n")
            handle.write(f"read_verilog {files['netlist']}\nlink_design {args.design}\n")
            handle.write(f'puts "SDC START"\nread_sdc {files[f"sdc_{name}"]}\nputs "SDC END"\n')
        sta_sessions[f"sdc_{name}"] = script

    logs = {name: os.path.join(args.work, f"{name}.log") for name in list(timer_sessions) + list(sta_sessions)}
    codes = run_all({name: ([args.timer, "-exit", "-no_splash", "-threads", str(args.threads), script], logs[name])
                     for name, script in timer_sessions.items()}, args.jobs)
    codes.update(run_all({name: ([args.sta, "-no_splash", "-exit", script], logs[name])
                          for name, script in sta_sessions.items()}, args.jobs * args.threads))
    for name, code in codes.items():
        if code != 0:
            check.miss(f"session {name} ended with {code}: {logs[name]}")

    # integration constraints: read without a warning or error
    for mode, corner in scenes:
        log = logs[f"sdc_{mode}_{corner}"]
        with open(log) as handle:
            text = handle.read()
        if "SDC START" not in text or "SDC END" not in text:
            check.miss(f"{mode} {corner} integration SDC was not read to its end: {log}")
            continue
        reading = text.split("SDC START", 1)[1].split("SDC END", 1)[0]
        complaints = [line for line in reading.splitlines() if re.search(r"warning|error", line, re.I)]
        for line in complaints[:5]:
            check.miss(f"{mode} {corner} integration SDC: {line.strip()}")
        if not complaints:
            print(f"integration SDC, {mode} {corner}: read on the final netlist without a warning")

    for mode, corner in scenes:
        label = f"{mode} {corner}"
        name = f"{mode}_{corner}"
        try:
            bare = read_slacks(logs[f"flat_{name}"], "bare")
            driven = read_slacks(logs[f"flat_{name}"], "driven")
            own = read_slacks(logs[f"own_{name}"], "own")
            uncredited = read_slacks(logs[f"own_{name}"], "uncredited")
            model = read_slacks(logs[f"model_{name}"], "model")
        except (OSError, ValueError) as error:
            check.miss(str(error))
            continue

        # model arcs: clocks with their insertion delay, every port that the block times against its clock
        _, pins = models[mode, corner]
        for port, pin in pins.items():
            kinds = {kind for kind, _ in pin["arcs"]}
            timed = bare.get(port, (None, None))[0] is not None
            if pin["clock"]:
                if not {"max_clock_tree_path", "min_clock_tree_path"} <= kinds:
                    check.miss(f"{label} model: clock {port} without its insertion delay")
            elif timed and pin["direction"] == "input" and not ({"setup_rising", "setup_falling"} & kinds):
                check.miss(f"{label} model: input {port} has no setup arc")
            elif timed and pin["direction"] == "output" and not ({"rising_edge", "falling_edge"} & kinds):
                check.miss(f"{label} model: output {port} has no clock-to-output arc")

        # per-port slack of the model against the block, setup and hold, under the same constraints
        held = held_ports(compare[mode, corner][0])
        print(f"left out of the {label} model comparison: " + ", ".join(
            f"{port} ({reason})" for port, reason in sorted(held.items())))
        ranges = compare_slacks(check, f"{label} model", model, bare, sorted(set(reference) - set(held)),
                                args.tighter, args.looser, ("model", "block"))
        for side, (low, high, count) in ranges.items():
            print(f"model {label} {side}: {count} ports, model minus block from {low[0]:+.1f} ps ({low[1]}) "
                  f"to {high[0]:+.1f} ps ({high[1]}), allowed -{args.tighter:g} to +{args.looser:g}")

        # per-port slack of the block under the integration SDC against its own SDC without the credit
        clocks = sorted(port for port, reason in held.items() if reason == "clock")
        ports = sorted(set(reference) - set(clocks))
        ranges = compare_slacks(check, f"{label} SDC", driven, uncredited, ports,
                                args.sdc_tolerance, args.sdc_tolerance, ("integration SDC", "own SDC"))
        credits = [own[port][index] - uncredited[port][index] for port in ports if port in own and port in uncredited
                   for index in (0, 1) if own[port][index] is not None and uncredited[port][index] is not None]
        for index, side in enumerate(("setup", "hold")):
            if side not in ranges:
                continue
            low, high, count = ranges[side]
            file_worst = worst(driven, ports, index)
            own_worst = worst(own, ports, index)
            print(f"SDC {label} {side}: {count} ports, integration SDC minus own SDC from {low[0]:+.1f} ps ({low[1]}) "
                  f"to {high[0]:+.1f} ps ({high[1]}), allowed -{args.sdc_tolerance:g} to +{args.sdc_tolerance:g}; "
                  f"worst port {file_worst[0]:+.1f} ps ({file_worst[1]}), own SDC {own_worst[0]:+.1f} ps ({own_worst[1]})")
        if credits:
            print(f"SDC {label}: reconvergence credit of the own SDC, left out, {min(credits):.1f} to {max(credits):.1f} ps")

    if check.misses:
        print(f"VIEWS CHECK FAIL ({len(check.misses)} misses)")
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
