#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_m(\d+)_[A-Za-z0-9_]+$")
UNITS = ("coverage", "registers", "scheduler", "packer", "ingress")
# the register block holds flops of both clocks, every other unit is clocked by clk alone
UNIT_CLOCKS = {"registers": ("cfg_clk", "clk")}
RECORD_HEADER = ["name", "master", "module", "unit", "x", "y", "orient"]
PATCH_HEADER = ["instance", "pin", "net", "function"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SWAPPED = {"E", "W", "FE", "FW"}
BUFFER = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                    "SCANCHAINS", "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "STYLES", "SLOTS"}
COMPONENT_OPTIONS = {"SOURCE", "FIXED", "COVER", "PLACED", "UNPLACED", "HALO", "ROUTEHALO", "WEIGHT",
                     "REGION", "PROPERTY", "EEQMASTER", "MASKSHIFT"}
NET_OPTIONS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET", "VPIN", "SUBNET", "XTALK",
               "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
               "WEIGHT", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?(?:\s+\+\s+PROPERTY\s.*)?\s*;")
SHOWN = 25

misses = Counter()


def miss(kind, text):
    misses[kind] += 1
    if misses[kind] <= SHOWN:
        print(f"MISS {text}")


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if macro is None and site is None:
                    if key == "MACRO":
                        macro = words[1]
                        macros[macro] = {"class": "", "size": None, "pins": {}}
                    elif key == "SITE":
                        site = words[1]
                    continue
                if site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[:2] == ["END", site]:
                        site = None
                    continue
                entry = macros[macro]
                if key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif key == "PIN":
                    pin = words[1]
                    entry["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and key in ("DIRECTION", "USE"):
                    entry["pins"][pin][key.lower()] = words[1]
                elif pin is None and key == "CLASS":
                    entry["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and key == "SIZE":
                    entry["size"] = (float(words[1]), float(words[3]))
    return macros, sites


def unparsed(line, tokens):
    text = " ".join(tokens)
    miss("def", f"DEF line {line} not understood: {text[:120]}")


def next_option(tokens, position):
    try:
        return tokens.index("+", position)
    except ValueError:
        return len(tokens) - 1


def read_component(tokens, line, design):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        return unparsed(line, tokens)
    component = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
    position = 3
    while tokens[position] == "+":
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        if keyword not in COMPONENT_OPTIONS:
            return unparsed(line, tokens)
        if keyword in ("FIXED", "COVER", "PLACED"):
            place = tokens[position + 2:position + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                return unparsed(line, tokens)
            try:
                component["x"], component["y"] = int(place[1]), int(place[2])
            except ValueError:
                return unparsed(line, tokens)
            component["orient"] = place[4]
            component["status"] = keyword
        elif keyword == "UNPLACED":
            component["status"] = keyword
        position = next_option(tokens, position + 2)
    if position != len(tokens) - 1:
        return unparsed(line, tokens)
    design["components"][tokens[1].replace("\\", "")] = component


def read_net(tokens, line, design):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        return unparsed(line, tokens)
    pins = []
    position = 2
    while tokens[position] == "(":
        try:
            close = tokens.index(")", position)
        except ValueError:
            return unparsed(line, tokens)
        inner = tokens[position + 1:close]
        if len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]:
            inner = inner[:2]
        if len(inner) != 2:
            return unparsed(line, tokens)
        pins.append((inner[0].replace("\\", ""), inner[1].replace("\\", "")))
        position = close + 1
    net = {"pins": pins, "use": None, "routed": False}
    while tokens[position] == "+":
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        if keyword not in NET_OPTIONS:
            return unparsed(line, tokens)
        end = next_option(tokens, position + 2)
        if keyword == "USE":
            if end != position + 3:
                return unparsed(line, tokens)
            net["use"] = tokens[position + 2]
        elif keyword in WIRING and end > position + 2:
            net["routed"] = True
        position = end
    if position != len(tokens) - 1:
        return unparsed(line, tokens)
    design["nets"][tokens[1].replace("\\", "")] = net


def read_def(path):
    design = {"units": None, "rows": [], "components": {}, "nets": {}}
    declared = {}
    section = None
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section in SKIPPED_SECTIONS:
                if words[:2] == ["END", section]:
                    section = None
                continue
            if section in ("COMPONENTS", "NETS"):
                if not statement and words[:2] == ["END", section]:
                    section = None
                    continue
                if not statement:
                    start = number
                statement.extend(words)
                if words[-1] == ";":
                    reader = read_component if section == "COMPONENTS" else read_net
                    reader(statement, start, design)
                    statement = []
                continue
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    unparsed(number, words)
                else:
                    design["units"] = int(words[3])
            elif words[0] == "ROW":
                match = ROW.fullmatch(line.strip())
                if not match:
                    unparsed(number, words)
                    continue
                name, site, x, y, orient, across, up, step_x, step_y = match.groups()
                design["rows"].append((name, site, int(x), int(y), orient, int(across or 1), int(up or 1),
                                       int(step_x or 0), int(step_y or 0)))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            elif words[0] in SKIPPED_SECTIONS:
                section = words[0]
    if section is not None or statement:
        miss("def", f"DEF {path} ends inside {section or 'a statement'}")
    for section in ("COMPONENTS", "NETS"):
        read = len(design[section.lower()])
        if section not in declared:
            miss("def", f"DEF {path} has no {section} section")
        elif declared[section] != read:
            miss("def", f"DEF {section} declares {declared[section]}, {read} read")
    if not design["units"]:
        miss("def", f"DEF {path} has no UNITS DISTANCE MICRONS")
    if not design["rows"]:
        miss("def", f"DEF {path} has no ROW")
    return design


def read_record(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != RECORD_HEADER:
        miss("record", f"record {path}: header is not {','.join(RECORD_HEADER)}")
        return {}
    record = {}
    for line, row in enumerate(rows[1:], 2):
        if not row:
            continue
        fields = dict(zip(RECORD_HEADER, row))
        match = SPARE_NAME.match(fields["name"])
        try:
            module, x, y = int(fields["module"]), int(fields["x"]), int(fields["y"])
        except (KeyError, ValueError):
            module = x = y = None
        if (len(row) != len(RECORD_HEADER) or x is None or fields["unit"] not in UNITS
                or fields["orient"] not in ORIENTS or not match or int(match.group(1)) != module):
            miss("record", f"record line {line} not understood: {','.join(row)}")
            continue
        if fields["name"] in record:
            miss("record", f"{fields['name']}: twice in the record")
            continue
        record[fields["name"]] = {"master": fields["master"], "module": module, "unit": fields["unit"],
                                  "x": x, "y": y, "orient": fields["orient"]}
    return record


def read_patch(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != PATCH_HEADER:
        miss("patch", f"patch {path}: header is not {','.join(PATCH_HEADER)}")
        return []
    patch = []
    seen = {}
    for line, row in enumerate(rows[1:], 2):
        if not row:
            continue
        # the function column is free text, written with unquoted commas too, so only the first three fields count
        if len(row) < len(PATCH_HEADER) or not all(field.strip() for field in row[:3]):
            miss("patch", f"patch line {line} not understood: {','.join(row)}")
            continue
        instance, pin, net_name = (field.strip() for field in row[:3])
        if (instance, pin) in seen:
            miss("patch", f"patch line {line}: {instance} {pin} already moved on line {seen[(instance, pin)]}")
            continue
        seen[(instance, pin)] = line
        patch.append((line, instance, pin, net_name))
    if not patch:
        miss("patch", f"patch {path} holds no row")
    return patch


def cell_box(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in SWAPPED:
        width, height = height, width
    x, y = component["x"], component["y"]
    return x, y, x + round(width * units), y + round(height * units)


def site_centres(rows, sites, units):
    xs, ys, names = [], [], []
    for index, (name, site, x, y, orient, across, up, step_x, step_y) in enumerate(rows):
        width, height = sites[site]
        if orient in SWAPPED:
            width, height = height, width
        grid_x, grid_y = np.meshgrid(np.arange(across), np.arange(up))
        xs.append(x + grid_x.ravel() * step_x + width * units / 2)
        ys.append(y + grid_y.ravel() * step_y + height * units / 2)
        names.append(np.full(across * up, index))
    return np.concatenate(xs), np.concatenate(ys), np.concatenate(names)


def farthest_site(xs, ys, boxes):
    left, bottom, right, top = (boxes[:, column][None, :] for column in range(4))
    distance = np.empty(len(xs))
    nearest = np.empty(len(xs), dtype=int)
    chunk = 32768
    for start in range(0, len(xs), chunk):
        x = xs[start:start + chunk, None]
        y = ys[start:start + chunk, None]
        dx = np.maximum(np.maximum(left - x, x - right), 0)
        dy = np.maximum(np.maximum(bottom - y, y - top), 0)
        total = dx + dy
        nearest[start:start + chunk] = total.argmin(axis=1)
        distance[start:start + chunk] = total.min(axis=1)
    return distance, nearest


parser = argparse.ArgumentParser(description="spare modules of a placed or routed DEF against their record")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--stage", choices=("placed", "routed"), default="routed")
parser.add_argument("--max-distance", type=float, default=25.0, help="um from any site to a spare module")
parser.add_argument("--patch", help="metal-only patch: instance,pin,net,function rows that use spares")
args = parser.parse_args()

try:
    macros, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    record = read_record(args.record)
    patch = read_patch(args.patch) if args.patch else []
except (OSError, UnicodeDecodeError, IndexError, ValueError) as error:
    print(f"MISS cannot read the inputs: {error}")
    print("SPARE CHECK FAIL: inputs not read")
    sys.exit(1)

units = design["units"]
components = design["components"]
nets = design["nets"]
print(f"DEF {args.def_file} ({args.stage}): {len(components)} components, {len(nets)} nets, "
      f"{len(design['rows'])} rows")
print(f"record {args.record}: {len(record)} spares")
if not record:
    miss("record", f"record {args.record} holds no spare")

# masters
unknown = Counter(component["master"] for component in components.values()
                  if component["master"] not in macros or not macros[component["master"]]["size"])
for master, count in sorted(unknown.items()):
    miss("def", f"master {master} of {count} components is in no LEF")
for name, site, *_ in design["rows"]:
    if site not in sites:
        miss("def", f"row {name}: site {site} is in no LEF")
        break
if unknown or misses["def"]:
    print(f"SPARE CHECK FAIL: {sum(misses.values())} misses (the DEF or LEF could not be read)")
    sys.exit(1)


def master_of(name):
    return macros[components[name]["master"]]


def direction(name, pin):
    return master_of(name)["pins"].get(pin, {}).get("direction")


def signal_inputs(macro):
    return [pin for pin, data in macro["pins"].items()
            if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]


def is_flop(macro):
    pins = macro["pins"]
    return pins.get("CLK", {}).get("use") == "CLOCK" and "D" in pins


def is_tie(macro):
    return macro["class"] in ("CORE TIELOW", "CORE TIEHIGH")


spares = {name: component for name, component in components.items() if SPARE.match(name)}
module_of = {}
for name in spares:
    match = SPARE_NAME.match(name)
    if match:
        module_of[name] = int(match.group(1))
    else:
        miss("name", f"{name}: not named spare_mNN_<kind><index>")
pin_net = {}
pin_nets = defaultdict(list)
for net_name, net in nets.items():
    for component, pin in net["pins"]:
        if component not in ("PIN", "*"):
            if component not in components:
                miss("def", f"net {net_name}: pin {pin} of {component}, which is no component")
            pin_net[(component, pin)] = net_name
            pin_nets[(component, pin)].append(net_name)
moved = {(instance, pin): net_name for _, instance, pin, net_name in patch}
used = {instance for instance, _ in moved if instance in spares}

# spares by master, area and share
own_area = 0.0
own_cells = 0
fillers = Counter()
for name, component in components.items():
    macro = macros[component["master"]]
    if name in spares or macro["class"].startswith("BLOCK"):
        continue
    if macro["class"] == "CORE SPACER" or "DECAP" in component["master"]:
        fillers[component["master"]] += 1
        continue
    own_area += macro["size"][0] * macro["size"][1]
    own_cells += 1
spare_area = sum(master_of(name)["size"][0] * master_of(name)["size"][1] for name in spares)
by_module = defaultdict(list)
for name, module in module_of.items():
    by_module[module].append(name)
share = 100 * spare_area / own_area if own_area else 0.0

print("spares by master:")
for master, count in sorted(Counter(component["master"] for component in spares.values()).items()):
    print(f"  {count:6d}  {master}")
sizes = [len(cells) for cells in by_module.values()]
print(f"spares: {len(spares)} cells in {len(by_module)} modules"
      + (f" ({min(sizes)} to {max(sizes)} cells each)" if sizes else "")
      + f", {spare_area:.1f} um2, {share:.2f}% of the design's own standard-cell area "
      f"({own_area:.1f} um2 in {own_cells} cells, taps included)")
if fillers:
    print(f"fillers left out of that area (LEF class CORE SPACER, and any DECAP): {sum(fillers.values())} "
          f"cells of {', '.join(sorted(fillers))}")
else:
    print("fillers left out of that area (LEF class CORE SPACER, and any DECAP): none in the DEF")
for module, cells in sorted(by_module.items()):
    ties = Counter(master_of(name)["class"] for name in cells)
    for kind in ("CORE TIELOW", "CORE TIEHIGH"):
        if ties[kind] != 1:
            miss("module", f"module m{module:02d}: {ties[kind]} cells of class {kind}, one expected")

# used spares
if args.patch:
    every = Counter(component["master"] for component in spares.values())
    taken = Counter(spares[name]["master"] for name in used)
    print(f"used spares by master (patch {args.patch}):")
    print("    used    free  master")
    for master in sorted(every):
        print(f"  {taken[master]:6d}  {every[master] - taken[master]:6d}  {master}")
    print(f"used spares by module: {len(used)} cells in {len({module_of.get(name) for name in used})} modules")
    for module, cells in sorted(by_module.items()):
        taken_here = sorted(name for name in cells if name in used)
        if taken_here:
            prefix = f"spare_m{module:02d}_"
            print(f"  m{module:02d}  {len(taken_here):2d} of {len(cells)}: "
                  + " ".join(name[len(prefix):] if name.startswith(prefix) else name for name in taken_here))

# reach of the modules from every site
farthest = None
placed = defaultdict(list)
for module, cells in by_module.items():
    placed[module] = [cell_box(spares[name], macros, units) for name in cells if spares[name]["x"] is not None]
modules = sorted(module for module, corners in placed.items() if corners)
if not modules:
    miss("reach", "no placed spare module in the DEF, so no site is covered")
else:
    boxes = []
    for module in modules:
        corners = np.array(placed[module])
        boxes.append((corners[:, 0].min(), corners[:, 1].min(), corners[:, 2].max(), corners[:, 3].max()))
    boxes = np.array(boxes, dtype=float)
    xs, ys, row_index = site_centres(design["rows"], sites, units)
    distance, nearest = farthest_site(xs, ys, boxes)
    worst = int(distance.argmax())
    farthest = distance[worst] / units
    where = (f"at the site centred on ({xs[worst] / units:.3f}, {ys[worst] / units:.3f}) um in row "
             f"{design['rows'][row_index[worst]][0]}, nearest module m{modules[nearest[worst]]:02d}")
    widths = (boxes[:, 2] - boxes[:, 0]) / units
    heights = (boxes[:, 3] - boxes[:, 1]) / units
    print(f"modules: boxes up to {widths.max():.3f} x {heights.max():.3f} um")
    print(f"reach: {len(xs)} sites, the farthest {farthest:.2f} um from a spare module {where} "
          f"(limit {args.max_distance:g} um)")
    beyond = int((distance / units > args.max_distance).sum())
    if beyond:
        miss("reach", f"reach: {beyond} of {len(xs)} sites more than {args.max_distance:g} um from a spare "
             f"module, the farthest {farthest:.2f} um {where}")

    # reach of the modules the patch leaves whole, for the next change
    if args.patch:
        whole = [index for index, module in enumerate(modules)
                 if not any(name in used for name in by_module[module])]
        if not whole:
            print(f"reach of whole modules: none of the {len(modules)} modules has every cell free")
        else:
            distance, nearest = farthest_site(xs, ys, boxes[whole])
            worst = int(distance.argmax())
            print(f"reach of whole modules: {len(whole)} of {len(modules)} modules have every cell free, "
                  f"the farthest site {distance[worst] / units:.2f} um from one, centred on "
                  f"({xs[worst] / units:.3f}, {ys[worst] / units:.3f}) um in row "
                  f"{design['rows'][row_index[worst]][0]}, nearest whole module m{modules[whole[nearest[worst]]]:02d}, "
                  f"{int((distance / units > args.max_distance).sum())} sites beyond {args.max_distance:g} um "
                  f"(reported, not a miss)")

# record against the DEF
for name, row in record.items():
    component = components.get(name)
    if component is None:
        miss("record", f"{name}: in the record, missing from the DEF")
        continue
    if component["master"] != row["master"]:
        miss("record", f"{name}: master {component['master']} in the DEF, {row['master']} in the record")
    if (component["x"], component["y"]) != (row["x"], row["y"]):
        miss("record", f"{name}: at ({component['x']}, {component['y']}) in the DEF, "
             f"({row['x']}, {row['y']}) in the record")
    if component["orient"] != row["orient"]:
        miss("record", f"{name}: orientation {component['orient']} in the DEF, {row['orient']} in the record")
    if component["status"] != "FIXED":
        miss("record", f"{name}: {component['status'] or 'no placement'} in the DEF, not FIXED")
for name in sorted(set(spares) - set(record)):
    miss("record", f"{name}: in the DEF, missing from the record")

# inputs tied, outputs open
tied = opened = 0
tie_nets = {}
for name in sorted(spares):
    macro = master_of(name)
    flop = is_flop(macro)
    for pin in signal_inputs(macro):
        if flop and pin == "CLK" or (name, pin) in moved:
            continue
        net_name = pin_net.get((name, pin))
        if net_name is None:
            miss("tie", f"{name}: input {pin} has no net")
            continue
        drivers = [component for component, other in nets[net_name]["pins"]
                   if component in components and direction(component, other) == "OUTPUT"]
        if len(drivers) != 1 or drivers[0] not in spares or not is_tie(master_of(drivers[0])):
            miss("tie", f"{name}: input {pin} on net {net_name}, driven by "
                 f"{' '.join(drivers) or 'no cell'}, not by a spare tie cell")
        elif module_of.get(drivers[0]) != module_of.get(name):
            miss("tie", f"{name}: input {pin} tied by {drivers[0]}, of another module")
        else:
            tied += 1
    for pin, data in macro["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        if data["direction"] is None:
            miss("output", f"{name}: pin {pin} has no direction in the LEF")
        if data["direction"] != "OUTPUT":
            continue
        net_name = pin_net.get((name, pin))
        others = [] if net_name is None else [item for item in nets[net_name]["pins"] if item != (name, pin)]
        if macro["class"] == "CORE TIELOW":
            tie_nets[net_name] = name
            strays = [f"{component} {other}" for component, other in others
                      if component not in spares or module_of.get(component) != module_of.get(name)
                      or direction(component, other) != "INPUT"]
            if strays:
                miss("tie", f"{name}: tie net {net_name} reaches {', '.join(strays[:4])}")
        elif (name, pin) in moved:
            continue
        elif others:
            miss("output", f"{name}: output {pin} on net {net_name} with "
                 f"{', '.join(f'{component} {other}' for component, other in others[:4])}")
        else:
            opened += 1
if args.stage == "routed":
    for net_name, name in sorted(tie_nets.items(), key=lambda item: item[1]):
        if net_name is not None and not nets[net_name]["routed"]:
            miss("tie", f"{name}: tie net {net_name} has no routing")
print(f"ties: {tied} spare inputs on their module's tie cell, {len(tie_nets)} tie nets"
      + (", each routed" if args.stage == "routed" and not misses["tie"] else ""))
print(f"outputs: {opened} spare outputs open")

# patch rows against the DEF
module_tie = {module_of.get(name): net_name for net_name, name in tie_nets.items()}
held = 0
for line, instance, pin, net_name in patch:
    row = f"patch line {line} ({instance} {pin} to {net_name})"
    if instance not in components:
        miss("patch", f"{row}: no component {instance} in the DEF")
        continue
    if pin not in master_of(instance)["pins"]:
        miss("patch", f"{row}: {components[instance]['master']} has no pin {pin}")
        continue
    if net_name not in nets:
        miss("patch", f"{row}: no net {net_name} in the DEF")
        continue
    found = pin_nets.get((instance, pin), [])
    if found == [net_name]:
        held += 1
        continue
    tie = module_tie.get(module_of.get(instance))
    if instance in spares and direction(instance, pin) == "INPUT" and tie in found:
        miss("patch", f"{instance}: input {pin} still on its tie net {tie}, the patch names {net_name}")
    else:
        miss("patch", f"{row}: on {' and '.join(found) or 'no net'} in the DEF")
routed = 0
for net_name in sorted({net_name for _, _, _, net_name in patch if net_name in nets}):
    net = nets[net_name]
    drivers = [f"{component} {pin}" for component, pin in net["pins"]
               if component in components and direction(component, pin) == "OUTPUT"]
    ports = [pin for component, pin in net["pins"] if component == "PIN"]
    if len(drivers) > 1 or not drivers and not ports:
        miss("patch", f"patch net {net_name}: driven by {', '.join(drivers) or 'nothing'}")
    if args.stage == "routed":
        if net["routed"]:
            routed += 1
        else:
            miss("patch", f"patch net {net_name}: no routing")
if args.patch:
    patch_nets = {net_name for _, _, _, net_name in patch}
    print(f"patch: {held} of {len(patch)} rows hold, {len(patch_nets)} nets"
          + (f", {routed} of them routed" if args.stage == "routed" else ""))


def driver_of(net_name):
    for component, pin in nets[net_name]["pins"]:
        if component in components and direction(component, pin) == "OUTPUT":
            return component
    return None


def clock_root(net_name):
    for _ in range(64):
        driver = driver_of(net_name)
        if driver is None:
            ports = [pin for component, pin in nets[net_name]["pins"] if component == "PIN"]
            return ports[0] if len(ports) == 1 else None
        macro = master_of(driver)
        inputs = signal_inputs(macro)
        if len(inputs) != 1:
            inputs = [pin for pin in inputs if macro["pins"][pin]["use"] == "CLOCK"]
        if len(inputs) != 1 or (driver, inputs[0]) not in pin_net:
            return None
        net_name = pin_net[(driver, inputs[0])]
    return None


# flop clocks
clocked = Counter()
for name in sorted(spares):
    if not is_flop(master_of(name)):
        continue
    net_name = pin_net.get((name, "CLK"))
    if net_name is None:
        miss("clock", f"{name}: CLK has no net")
        continue
    net = nets[net_name]
    if args.stage == "placed":
        loads = [component for component, pin in net["pins"] if component in components
                 and component not in spares and pin == "CLK" and is_flop(master_of(component))]
        if not loads:
            miss("clock", f"{name}: CLK on net {net_name}, which reaches no flop of the design")
    else:
        driver = driver_of(net_name)
        if net["use"] != "CLOCK":
            miss("clock", f"{name}: CLK on net {net_name}, which is not marked USE CLOCK")
        elif driver is None:
            miss("clock", f"{name}: CLK on net {net_name}, driven by no cell of the tree")
        elif not BUFFER.match(components[driver]["master"]):
            miss("clock", f"{name}: CLK on net {net_name}, driven by {driver} "
                 f"({components[driver]['master']}), not a clock buffer or inverter")
    root = clock_root(net_name)
    unit = record.get(name, {}).get("unit")
    allowed = UNIT_CLOCKS.get(unit, ("clk",))
    if root is None:
        miss("clock", f"{name}: CLK on net {net_name}, not traced to a clock port")
    elif unit and root not in allowed:
        miss("clock", f"{name}: CLK traced to port {root}, the {unit} unit is clocked by {' or '.join(allowed)}")
    else:
        clocked[root] += 1
print("clocks: " + (", ".join(f"{count} spare flops on {root}" for root, count in sorted(clocked.items()))
                    or "no spare flop clocked"))

for kind, count in sorted(misses.items()):
    if count > SHOWN:
        print(f"MISS {kind}: {count - SHOWN} more not shown")
total = sum(misses.values())
if total:
    print(f"SPARE CHECK FAIL: {total} misses")
    sys.exit(1)
print(f"SPARE CHECK PASS: {len(spares)} spares in {len(by_module)} modules, {spare_area:.1f} um2, "
      f"{share:.2f}% of the design's own cell area, every site within {farthest:.2f} um of a module"
      + (f", {len(used)} spares used by the patch" if args.patch else ""))
