#!/usr/bin/env python3
"""Tables of the metal-only change for its run record: spares, moved pins, rerouted nets, slack."""

import argparse
import csv
import re


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wanted_nets):
    """Cell places, each net's pins, and the layers of the wanted nets' wiring."""
    places = {}
    pins = {}
    layers = {}
    section = None
    units = 1000.0
    name = None
    text = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section == "COMPONENTS" and words[:1] == ["-"]:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                places[words[1]] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units)
        if section == "NETS":
            if words[:1] == ["-"]:
                name = words[1]
                pins[name] = []
                text = []
            if name is not None:
                pins[name] += re.findall(r"\( (\S+) (\S+) \)", line.split("+ ROUTED")[0].split(" NEW ")[0]) \
                    if "ROUTED" not in line and " NEW " not in line else []
                text.append(line)
                if line.rstrip().endswith(";"):
                    if name in wanted_nets:
                        # a layer that only starts a via is left out: the via names its layers
                        wiring = "".join(text)
                        metal = re.findall(r"(?:ROUTED|NEW) (M\d) \( [^)]* \) (?:\(|RECT)", wiring)
                        layers[name] = sorted(set(metal)) + sorted(set(re.findall(r"\b(VIA\d\d)\b", wiring)))
                    name = None
    return places, pins, layers


parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--start", required=True, help="DEF of the frozen design (release 1.1)")
parser.add_argument("--final", required=True, help="DEF of the change")
parser.add_argument("--changed", required=True, help="names of the rerouted nets")
parser.add_argument("--timing", required=True, help="table of timing_table.py")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

rows = [row for row in csv.DictReader(open(args.patch))]
changed = [line.strip() for line in open(args.changed) if line.strip()]
sizes = lef_sizes(args.lef)
start_places, start_pins, start_layers = read_def(args.start, set(changed))
places, final_pins, final_layers = read_def(args.final, set(changed))


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(instance):
    master, x, y = places[instance]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


print("Spares used")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - spare\n     - cell\n     - function\n     - logic joined (um)")
spares = []
for row in rows:
    if row["instance"].startswith("spare_") and row["instance"] not in spares:
        spares.append(row["instance"])
for spare in spares:
    function = next(row["function"] for row in rows if row["instance"] == spare)
    x, y = centre(spare)
    distances = []
    for row in rows:
        if row["instance"] != spare:
            continue
        for instance, _ in final_pins.get(def_name(row["net"]), []):
            if instance != "PIN" and not instance.startswith("spare_") and instance in places:
                cx, cy = centre(instance)
                distances.append(abs(cx - x) + abs(cy - y))
    reach = f"{min(distances):.1f} to {max(distances):.1f}" if distances else "spares only"
    master = places[spare][0].replace("_ASAP7_75t_R", "")
    print(f"   * - ``{spare}``\n     - {master}\n     - {function}\n     - {reach}")

print()
print("Pins of the base logic moved")
print()
for row in rows:
    if not row["instance"].startswith("spare_"):
        old = [net for net, members in start_pins.items() if (def_name(row["instance"]), row["pin"]) in members]
        print(f"* ``{row['instance']}/{row['pin']}``: from ``{old[0] if old else '?'}`` to ``{row['net']}``")

print()
print("Rerouted nets and their layers")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - net\n     - before\n     - after")
for net in changed:
    before = " ".join(start_layers.get(net, [])) or "(new)"
    after = " ".join(final_layers.get(net, []))
    print(f"   * - ``{net}``\n     - {before}\n     - {after}")

print()
print("Slack through each spare (ps)")
print()
timing = list(csv.reader(open(args.timing)))
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - " + "\n     - ".join(column.replace("_", " ") for column in timing[0]))
for line in timing[1:]:
    print("   * - " + "\n     - ".join(line))
