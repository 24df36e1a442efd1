#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from abstract_lef import LefError, read_abstract, statements, tokens  # noqa: E402
from pin_order import read_def_pins  # noqa: E402


def read_tech(path):
    """Width of each routing layer and the metal shapes of each via, in LEF database units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"\bDATABASE\s+MICRONS\s+(\d+)\s*;", text)
    dbu = int(units.group(1)) if units else 1000
    widths = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        rules = {words[0]: words[1:] for words in statements([w for w, _, _ in tokens(match.group(2))]) if words}
        if rules.get("TYPE") == ["ROUTING"] and "WIDTH" in rules:
            widths[match.group(1)] = round(float(rules["WIDTH"][0]) * dbu)
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        shapes = []
        for words in statements([w for w, _, _ in tokens(match.group(2))]):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in widths:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        vias[match.group(1)] = shapes
    return dbu, widths, vias


def read_def_nets(path):
    """Components and the terminals, wires and vias of every regular net of a DEF."""
    with open(path) as handle:
        text = handle.read()
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words:
            continue
        at = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not at:
            raise ValueError(f"{path}: component {words[1]} is not placed")
        index = at[0]
        components[words[1]] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unread net entry: {entry.strip()[:80]}")
        net = {"terms": [], "paths": []}
        nets[words[1]] = net
        index = 2
        while index < len(words) and words[index] == "(":
            net["terms"].append((words[index + 1], words[index + 2]))
            index += 4
        path_words = None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                path_words = []
                net["paths"].append(path_words)
                index += 2
                continue
            if word == "+":
                path_words = None
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
                continue
            if word == "NEW":
                path_words = []
                net["paths"].append(path_words)
            elif path_words is not None:
                path_words.append(word)
            else:
                raise ValueError(f"{path}: net {words[1]}: unread word {word}")
            index += 1
    return components, nets


def path_shapes(words, widths, vias, where):
    """Metal boxes of one DEF path, each via's boxes sharing one group number."""
    shapes = []
    layer = words[0]
    if layer not in widths:
        raise ValueError(f"{where}: unknown layer {layer}")
    point = None
    joined = False
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if joined:
                half = widths[layer] // 2
                shapes.append((layer, (min(point[0], x) - half, min(point[1], y) - half,
                                       max(point[0], x) + half, max(point[1], y) + half), None))
            point = (x, y)
            joined = True
            index = close + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2), None))
            joined = False
            index += 7
        elif word == "MASK":
            index += 2
        elif word in vias:
            group = (id(words), index)
            for via_layer, (x1, y1, x2, y2) in vias[word]:
                shapes.append((via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2), group))
            others = [via_layer for via_layer, _ in vias[word] if via_layer != layer]
            if not others:
                raise ValueError(f"{where}: via {word} does not leave {layer}")
            layer = others[0]
            index += 1
        else:
            raise ValueError(f"{where}: unread word {word}")
    return shapes


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def components_of(shapes):
    """Connected groups of (layer, box, group) shapes: touching on one layer, or parts of one via."""
    parent = list(range(len(shapes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            layer_a, box_a, group_a = shapes[first]
            layer_b, box_b, group_b = shapes[second]
            joined = (group_a is not None and group_a == group_b) or (layer_a == layer_b and touches(box_a, box_b))
            if joined:
                parent[find(first)] = find(second)
    return [find(item) for item in range(len(shapes))]


def main():
    parser = argparse.ArgumentParser(description="Unrouted and open signal nets of a routed top DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True, help="abstract of a block in the DEF")
    args = parser.parse_args()

    try:
        lef_units, widths, vias = read_tech(args.tech)
        units, _, pins = read_def_pins(args.def_file)
        components, nets = read_def_nets(args.def_file)
        masters = {}
        for path in args.lef:
            for name in {master for master, _, _, _ in components.values()}:
                try:
                    masters[name] = read_abstract(path, name)
                except LefError as error:
                    if "no MACRO" not in str(error):
                        raise
        if units != lef_units:
            raise ValueError(f"DEF units {units} differ from the LEF's {lef_units}")

        unrouted = []
        opens = []
        for name, net in sorted(nets.items()):
            shapes = []
            for words in net["paths"]:
                shapes += path_shapes(words, widths, vias, f"{args.def_file}: net {name}")
            if not shapes:
                unrouted.append(name)
                continue
            terminals = []
            for owner, pin in net["terms"]:
                if owner == "PIN":
                    boxes = [(layer, tuple(box), None) for layer, *box in pins[pin]["shapes"]]
                else:
                    master, x, y, orient = components[owner]
                    if orient != "N" or master not in masters:
                        raise ValueError(f"{args.def_file}: net {name}: instance {owner} of {master} in {orient} is not read")
                    boxes = [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y), None)
                             for layer, box in masters[master]["pins"][pin]["shapes"]]
                terminals.append((len(shapes), len(boxes)))
                shapes += boxes
            groups = components_of(shapes)
            reached = [{groups[start + offset] for offset in range(count)} for start, count in terminals]
            if not set.intersection(*reached):
                opens.append(name)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"route_check: {error}", file=sys.stderr)
        return 1

    for name in unrouted:
        print(f"MISS unrouted {name}")
    for name in opens:
        print(f"MISS open {name}")
    print(f"route_check: {len(nets)} nets, {len(unrouted)} unrouted, {len(opens)} open")
    return 1 if unrouted or opens else 0


if __name__ == "__main__":
    sys.exit(main())
