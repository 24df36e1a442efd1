#!/usr/bin/env python3
"""Pin order of the block along its edges, read from the final DEF."""

import argparse
import csv
import re
import sys

# DEF orientations as maps of a shape point relative to the placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

EDGES = ("west", "north", "east", "south")


def read_def_pins(path):
    """Die box, database units and the pins of a DEF, shapes in absolute database units."""
    units = None
    die = None
    pins = {}
    text = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: only a rectangular die is read")
                    die = tuple(numbers)
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise ValueError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")

    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unread pin entry: {entry.strip()[:80]}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "special": False, "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "PORT":
                pending = []
            elif word == "LAYER":
                numbers = [int(v) for v in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", v)][:4]
                pending.append((words[index + 1], numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = ORIENT[words[index + 5]]
                for layer, (x1, y1, x2, y2) in pending:
                    ax, ay = orient(x1, y1)
                    bx, by = orient(x2, y2)
                    pin["shapes"].append(
                        (layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                pending = []
            index += 1
        if not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} is not placed")
        pins[name] = pin
    return units, die, pins


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    touches = []
    if x1 <= die[0]:
        touches.append("west")
    if y2 >= die[3]:
        touches.append("north")
    if x2 >= die[2]:
        touches.append("east")
    if y1 <= die[1]:
        touches.append("south")
    return touches[0] if len(touches) == 1 else None


def pin_rows(path):
    """One row a signal pin: name, direction, edge, layer, centre and order along its edge."""
    units, die, pins = read_def_pins(path)
    rows = []
    for name, pin in pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"{path}: pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            raise ValueError(f"{path}: pin {name} lies on no single edge of the die")
        rows.append({
            "pin": name,
            "direction": pin["direction"].lower(),
            "edge": edge,
            "layer": shape[0],
            "x_um": (shape[1] + shape[3]) / 2 / units,
            "y_um": (shape[2] + shape[4]) / 2 / units,
        })

    # west and east count from south to north, north and south from west to east
    for edge in EDGES:
        along = "y_um" if edge in ("west", "east") else "x_um"
        ranked = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for order, row in enumerate(ranked, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = pin_rows(args.def_file)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "order"])
        for row in rows:
            writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"],
                             f"{row['x_um']:.3f}", f"{row['y_um']:.3f}", row["order"]])
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
    print(f"pin order: {len(rows)} pins ({counts}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
