#!/usr/bin/env python3
"""Placement of the routed block coloured by unit, with the macros named, the pin groups and a legend."""

# writes doc/layout_units.png through the layout-units-image target

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_def_pins  # noqa: E402

# legend text, colour and instance-name prefixes, west to east
UNITS = [
    ("LLR ingress", 0x1F77B4, ["u_ingress"]),
    ("staging", 0x17BECF, ["u_staging"]),
    ("posterior memory", 0x2CA02C, ["u_ldpc.u_posterior"]),
    ("loader and shift", 0xBCBD22, ["u_ldpc.u_loader", "u_ldpc.u_shift"]),
    ("lane pool", 0xFFAA55, ["u_ldpc.u_lanes"]),
    ("check memory", 0xD62728, ["u_ldpc.u_check"]),
    ("scheduler", 0x9467BD, ["u_ldpc.u_scheduler"]),
    ("BCC engine", 0x8C564B, ["u_bcc"]),
    ("output packer", 0xE377C2, ["u_packer"]),
    ("registers and resets", 0x1A1A66, ["u_registers", "u_core_reset", "u_cfg_reset"]),
]
OTHER = ("clock tree, buffers, taps", 0xC8C8C8)
SKIPPED = re.compile(r"^(FILLER|DECAP)")

# spare modules: cells in black, each module framed with a margin so that it shows at picture scale
SPARE = re.compile(r"^spare_m(\d+)_")
SPARE_COLOUR = 0x000000
SPARE_MARGIN = 1.5

# pin groups drawn as bars outside the die edge, by port name
PIN_GROUPS = [
    ("LLR", re.compile(r"^llr_")),
    ("OUT", re.compile(r"^out_")),
    ("REGISTER", re.compile(r"^(reg_|cfg_)")),
    ("CLOCK", re.compile(r"^(clk|rst_n)$")),
    ("SCAN", re.compile(r"^scan_")),
]

MACRO_WORDS = {"u_posterior": "post", "u_check": "check", "u_staging": "stage",
               "u_survivor_memory": "surv"}
SWAPPED = {"E", "W", "FE", "FW"}
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    units = die = None
    components = []
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                return units, die, components
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.search(statement)
            statement = ""
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.lstrip("\\").replace("\\", ""), master, int(x), int(y), orient))
    raise ValueError(f"{path}: no end of COMPONENTS")


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix + ".") for prefix in prefixes):
            return index
    return len(UNITS)


def macro_label(name):
    parts = name.split(".")
    for position, part in enumerate(parts[:-1]):
        if part in MACRO_WORDS:
            detail = parts[position + 1]
            detail = re.sub(r"^bank\[(\d+)\]$", r"\1", detail)
            return f"{MACRO_WORDS[part]} {detail.removeprefix('u_')}"
    return parts[0]


def mix(colour, weight):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(c + (255 - c) * weight) for c in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

view = lay.LayoutView()
layout = view.cellview(view.create_layout(False)).layout()
top = layout.create_cell("units")
sizes = read_sizes(args.lef)

# one layer a unit, then macros, labels and the die outline
cells = [layout.layer(index, 0) for index in range(len(UNITS) + 1)]
macros = [layout.layer(100 + index, 0) for index in range(len(UNITS) + 1)]
labels = layout.layer(200, 0)
outline = layout.layer(201, 0)
spare_cells = layout.layer(202, 0)
spare_frames = layout.layer(203, 0)

scale, die, components = read_components(args.def_file)
layout.dbu = 1.0 / scale
macro_texts = []
modules = {}
for name, master, x, y, orient in components:
    if SKIPPED.match(master):
        continue
    width, height = sizes[master]
    if orient in SWAPPED:
        width, height = height, width
    box = db.Box(x, y, x + round(width * scale), y + round(height * scale))
    unit = unit_of(name)
    spare = SPARE.match(name)
    if spare:
        top.shapes(spare_cells).insert(box)
        module = spare.group(1)
        modules[module] = modules[module] + box if module in modules else box
    elif master.startswith("fakeregfile"):
        top.shapes(macros[unit]).insert(box)
        macro_texts.append((macro_label(name), box))
    else:
        top.shapes(cells[unit]).insert(box)

font = db.TextGenerator.default_generator()


def write(text, x, y, height, vertical=False):
    shape = font.text(text, layout.dbu, height)
    if vertical:
        shape.transform(db.Trans(db.Trans.R90))
    shape.move(x, y)
    top.shapes(labels).insert(shape)


# macro names run up the macro, centred
for text, box in macro_texts:
    height = min(box.width() / scale * 0.55, 4.5)
    extent = font.text(text, layout.dbu, height).bbox()
    top_x = box.center().x + extent.height() // 2
    write(text, top_x, box.center().y - extent.width() // 2, height, vertical=True)

margin = round(SPARE_MARGIN * scale)
for box in modules.values():
    top.shapes(spare_frames).insert(box.enlarged(margin, margin))

die_box = db.Box(*die)
top.shapes(outline).insert(die_box)

# pin groups: a bar just outside the edge over each group's span, named beside it
_, _, pins = read_def_pins(args.def_file)
bar = round(1.2 * scale)
for text, pattern in PIN_GROUPS:
    shapes = [shape for name, pin in pins.items() if pattern.match(name) for shape in pin["shapes"]]
    if not shapes:
        raise SystemExit(f"no pins of group {text} in {args.def_file}")
    low_x = min(shape[1] for shape in shapes)
    low_y = min(shape[2] for shape in shapes)
    high_x = max(shape[3] for shape in shapes)
    high_y = max(shape[4] for shape in shapes)
    gap = round(0.6 * scale)
    if high_y >= die_box.top:
        top.shapes(labels).insert(db.Box(low_x, die_box.top + gap, max(high_x, low_x + bar), die_box.top + gap + bar))
        write(text, low_x, die_box.top + 2 * gap + bar, 3.5)
    elif low_x <= die_box.left:
        top.shapes(labels).insert(db.Box(die_box.left - gap - bar, low_y, die_box.left - gap, high_y))
        write(text, die_box.left - 2 * gap - bar, low_y, 3.5, vertical=True)
    else:
        top.shapes(labels).insert(db.Box(die_box.right + gap, low_y, die_box.right + gap + bar, high_y))
        write(text, die_box.right + 2 * gap + bar + round(3.5 * scale), low_y, 3.5, vertical=True)

# legend in rows of three under the die
entries = [(text, colour) for text, colour, _ in UNITS] + [OTHER]
if modules:
    entries.append((f"spare modules ({len(modules)})", SPARE_COLOUR))
text_height = 4.5
row_pitch = round(8 * scale)
column_pitch = die_box.width() // 3
legend_top = die_box.bottom - round(4 * scale)
for index, (text, colour) in enumerate(entries):
    x = die_box.left + (index % 3) * column_pitch
    y = legend_top - (index // 3 + 1) * row_pitch
    swatch = round(text_height * scale)
    layer = cells[index] if index < len(cells) else spare_frames
    top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
    write(text, x + swatch + round(2 * scale), y, text_height)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")

# colours, each layer drawn over the ones before it
colours = [colour for _, colour, _ in UNITS] + [OTHER[1]]
order = [(cells[i], c, c) for i, c in reversed(list(enumerate(colours)))]
order += [(macros[i], mix(c, 0.6), c) for i, c in enumerate(colours)]
order += [(spare_cells, SPARE_COLOUR, SPARE_COLOUR), (spare_frames, None, SPARE_COLOUR)]
order += [(outline, None, 0x606060), (labels, 0x000000, 0x000000)]
for layer, fill, frame in order:
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.dither_pattern = 0 if fill is not None else 1
    if fill is not None:
        node.fill_color = fill
    node.frame_color = frame
    node.width = 2 if layer == spare_frames else 1
    view.insert_layer(view.end_layers(), node)

view.select_cell(top.cell_index(), 0)
view.max_hier()
picture = top.dbbox().enlarged(3, 3)
height = round(args.width * picture.height() / picture.width())
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, picture, False)
