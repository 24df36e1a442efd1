#!/usr/bin/env python3

import argparse
import math
import re
import sys

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
SUPPLY_USES = ("POWER", "GROUND")


class LefError(ValueError):
    pass


def tokens(text):
    """Words of a LEF text with their offsets; comments dropped, quoted strings kept whole."""
    return [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)
            if not match.group().startswith("#")]


def statements(words):
    """Statements of a token list, each a list of words without its closing semicolon."""
    result = []
    current = []
    for word in words:
        if word == ";":
            result.append(current)
            current = []
        else:
            current.append(word)
    if current:
        raise LefError(f"statement without semicolon: {' '.join(current)[:80]}")
    return result


# technology

def layer_spacing(path, dbu):
    """Spacing rules of every layer in database units: the plain SPACING and the PARALLELRUNLENGTH table."""
    with open(path) as handle:
        text = handle.read()
    rules = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        plain = None
        runs = []
        rows = []
        for words in statements([word for word, _, _ in tokens(body)]):
            if words[:1] == ["SPACING"] and len(words) == 2 and plain is None:
                plain = round(float(words[1]) * dbu)
            elif words[:1] == ["SPACINGTABLE"]:
                if words[1:2] != ["PARALLELRUNLENGTH"] or "WIDTH" not in words:
                    raise LefError(f"{path}: layer {name}: unread SPACINGTABLE")
                at = words.index("WIDTH")
                runs = [round(float(word) * dbu) for word in words[2:at]]
                for start in [index for index, word in enumerate(words) if word == "WIDTH"]:
                    values = [round(float(word) * dbu) for word in words[start + 1:start + 2 + len(runs)]]
                    if len(values) != len(runs) + 1:
                        raise LefError(f"{path}: layer {name}: unread SPACINGTABLE row")
                    rows.append(values)
        if plain is not None or rows:
            rules[name] = (plain, runs, rows)
    if not rules:
        raise LefError(f"{path}: no layer with a spacing")
    return rules


def spacing_of(rule, run):
    """Spacing that a wide obstruction needs from a shape running beside it for the given length.
    A bloated obstruction is wider than every row of the table, so its last row applies."""
    plain, runs, rows = rule
    values = [plain] if plain is not None else []
    if rows:
        column = max(index for index, length in enumerate(runs) if length <= run or index == 0)
        values.append(rows[-1][1 + column])
    return max(values)


# block abstract

def number(word, dbu, where):
    try:
        return round(float(word) * dbu)
    except ValueError:
        raise LefError(f"{where}: not a number: {word}") from None


def rect(words, dbu, where):
    if len(words) != 5 or words[0] != "RECT":
        raise LefError(f"{where}: unread shape: {' '.join(words)}")
    x1, y1, x2, y2 = (number(word, dbu, where) for word in words[1:])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def shapes(words, dbu, where):
    """LAYER and RECT statements of a PORT or OBS body as (layer, box) pairs."""
    result = []
    layer = None
    for statement in statements(words):
        if not statement:
            continue
        if statement[0] == "LAYER" and len(statement) == 2:
            layer = statement[1]
        elif statement[0] == "RECT" and layer is not None:
            result.append((layer, rect(statement, dbu, where)))
        else:
            raise LefError(f"{where}: unread statement: {' '.join(statement)[:80]}")
    return result


def read_abstract(path, design):
    """Text, units, die, pins and obstruction of one macro; the OBS span is kept for the rewrite."""
    with open(path) as handle:
        text = handle.read()
    words = tokens(text)
    units = re.search(r"\bDATABASE\s+MICRONS\s+(\d+)\s*;", text)
    dbu = int(units.group(1)) if units else 1000
    plain = [word for word, _, _ in words]

    start = None
    for index in range(len(plain) - 1):
        if plain[index] == "MACRO" and plain[index + 1] == design:
            start = index + 2
            break
    if start is None:
        raise LefError(f"{path}: no MACRO {design}")

    block = {"text": text, "dbu": dbu, "die": None, "pins": {}, "obs": [], "obs_span": None}
    index = start
    while True:
        if index >= len(plain):
            raise LefError(f"{path}: MACRO {design} has no END")
        word = plain[index]
        if word == "END" and index + 1 < len(plain) and plain[index + 1] == design:
            break
        if word == "PIN":
            name = plain[index + 1]
            close = find_end(plain, index + 2, [name], path)
            block["pins"][name] = read_pin(plain[index + 2:close], dbu, f"{path}: pin {name}")
            index = close + 2
        elif word == "OBS":
            close = find_end(plain, index + 1, [], path)
            block["obs"] = shapes(plain[index + 1:close], dbu, f"{path}: OBS")
            block["obs_span"] = (words[index][1], words[close][2])
            index = close + 1
        else:
            close = plain.index(";", index)
            statement = plain[index:close]
            if word == "SIZE":
                if len(statement) != 4 or statement[2] != "BY":
                    raise LefError(f"{path}: unread SIZE")
                block["die"] = (0, 0, number(statement[1], dbu, path), number(statement[3], dbu, path))
            elif word == "ORIGIN" and any(float(value) != 0 for value in statement[1:]):
                raise LefError(f"{path}: ORIGIN other than 0 0 is not read")
            index = close + 1
    if block["die"] is None:
        raise LefError(f"{path}: MACRO {design} has no SIZE")
    if not block["pins"]:
        raise LefError(f"{path}: MACRO {design} has no pins")
    if block["obs_span"] is None:
        raise LefError(f"{path}: MACRO {design} has no OBS")
    return block


def find_end(plain, index, name, path):
    """Index of the END that closes a PIN (END name), or a PORT or OBS (the first END)."""
    while index < len(plain):
        if plain[index] == "END" and (not name or plain[index + 1:index + 2] == name):
            return index
        if plain[index] == "PORT" and name:
            index = find_end(plain, index + 1, [], path)
        index += 1
    raise LefError(f"{path}: block without END")


def read_pin(words, dbu, where):
    pin = {"use": "SIGNAL", "shapes": []}
    index = 0
    while index < len(words):
        if words[index] == "PORT":
            close = find_end(words, index + 1, [], where)
            pin["shapes"] += shapes(words[index + 1:close], dbu, where)
            index = close + 1
            continue
        close = words.index(";", index)
        if words[index] == "USE":
            pin["use"] = words[index + 1]
        index = close + 1
    if not pin["shapes"]:
        raise LefError(f"{where}: no shapes")
    return pin


# openings

def edge_of(box, die):
    """The one die edge that a pin shape lies on."""
    x1, y1, x2, y2 = box
    edges = [edge for edge, touches in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                         ("south", y1 == die[1]), ("north", y2 == die[3])) if touches]
    if len(edges) != 1:
        return None
    return edges[0]


def opening(box, edge, space, die):
    """The cut of a signal pin: its width plus spacing each side, from the edge in by its depth plus spacing."""
    x1, y1, x2, y2 = box
    if edge == "west":
        cut = (die[0], y1 - space, x2 + space, y2 + space)
    elif edge == "east":
        cut = (x1 - space, y1 - space, die[2], y2 + space)
    elif edge == "south":
        cut = (x1 - space, die[1], x2 + space, y2 + space)
    else:
        cut = (x1 - space, y1 - space, x2 + space, die[3])
    return clip(cut, die)


def clip(box, die):
    return (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, die):
    return die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]


def cuts(block, rules, strict=True):
    """Cuts by layer, with a miss for each pin shape that has no cut (outside the die, off its edges)."""
    die = block["die"]
    result = {}
    misses = []
    for name, pin in sorted(block["pins"].items()):
        for layer, box in pin["shapes"]:
            if layer not in rules:
                misses.append(f"{name}: layer {layer} has no spacing in the technology LEF")
                continue
            space = spacing_of(rules[layer], max(box[2] - box[0], box[3] - box[1]))
            if not inside(box, die):
                misses.append(f"{name}: shape on {layer} lies outside the die")
                continue
            if pin["use"] in SUPPLY_USES:
                cut = clip((box[0] - space, box[1] - space, box[2] + space, box[3] + space), die)
            else:
                edge = edge_of(box, die)
                if edge is None:
                    misses.append(f"{name}: shape on {layer} is not at exactly one die edge")
                    continue
                cut = opening(box, edge, space, die)
            result.setdefault(layer, []).append((name, box, cut))
    if misses and strict:
        raise LefError("; ".join(misses))
    return result, misses


# rectangles

def intervals(ranges):
    """Union of (low, high) ranges as sorted disjoint ranges."""
    merged = []
    for low, high in sorted(ranges):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(item) for item in merged]


def subtract(ranges, holes):
    result = []
    for low, high in ranges:
        for hole_low, hole_high in holes:
            if hole_high <= low or hole_low >= high:
                continue
            if hole_low > low:
                result.append((low, hole_low))
            low = max(low, hole_high)
            if low >= high:
                break
        if low < high:
            result.append((low, high))
    return result


def slabs(solid, holes):
    """Solid boxes minus holes as non-overlapping boxes: vertical slabs, equal neighbours joined."""
    xs = sorted({x for box in solid + holes for x in (box[0], box[2])})
    boxes = []
    open_boxes = {}
    for left, right in zip(xs, xs[1:]):
        filled = intervals([(b[1], b[3]) for b in solid if b[0] <= left and right <= b[2]])
        empty = intervals([(b[1], b[3]) for b in holes if b[0] <= left and right <= b[2]])
        spans = subtract(filled, empty)
        following = {}
        for low, high in spans:
            start = open_boxes.pop((low, high), left)
            following[(low, high)] = start
        for (low, high), start in open_boxes.items():
            boxes.append((start, low, left, high))
        open_boxes = following
    for (low, high), start in open_boxes.items():
        boxes.append((start, low, xs[-1], high))
    return sorted(boxes)


def decompose(solid, holes):
    """The fewer boxes of vertical or horizontal slabs."""
    flip = lambda box: (box[1], box[0], box[3], box[2])
    vertical = slabs(solid, holes)
    horizontal = [flip(box) for box in slabs([flip(b) for b in solid], [flip(b) for b in holes])]
    return vertical if len(vertical) <= len(horizontal) else horizontal


# abstract

def rewrite(block, rules):
    """The obstruction of each layer with the pin openings cut out, as OBS text."""
    layer_cuts, _ = cuts(block, rules)
    order = []
    solid = {}
    for layer, box in block["obs"]:
        if layer not in solid:
            order.append(layer)
        solid.setdefault(layer, []).append(box)
    digits = max(0, math.ceil(math.log10(block["dbu"])))
    micron = lambda value: f"{value / block['dbu']:.{digits}f}".rstrip("0").rstrip(".")

    text = ["OBS"]
    counts = {}
    for layer in order:
        holes = [cut for _, _, cut in layer_cuts.get(layer, [])]
        boxes = decompose(solid[layer], holes)
        counts[layer] = (len(holes), len(boxes))
        text.append(f"    LAYER {layer} ;")
        text += [f"     RECT  {' '.join(micron(value) for value in box)} ;" for box in boxes]
    text.append("  END")
    return "\n".join(text), counts


def pin_openings(lef_path, tech_lef_path, design):
    """Misses of an abstract: signal pins whose own layer is not cut back, supply pins covered."""
    block = read_abstract(lef_path, design)
    rules = layer_spacing(tech_lef_path, block["dbu"])
    layer_cuts, misses = cuts(block, rules, strict=False)
    for layer, items in sorted(layer_cuts.items()):
        for name, box, cut in items:
            kind = "supply" if block["pins"][name]["use"] in SUPPLY_USES else "signal"
            for obs_layer, obs in block["obs"]:
                if obs_layer != layer or not overlaps(obs, cut):
                    continue
                where = "covers the pin" if overlaps(obs, box) else "lies within spacing of the pin"
                misses.append(f"{name}: {kind} pin on {layer}: obstruction "
                              f"{' '.join(str(value / block['dbu']) for value in obs)} {where}")
                break
    return misses


def main():
    parser = argparse.ArgumentParser(description="Cut a bloated block abstract back at its pins.")
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", help="abstract to write; without it the openings of LEF are checked")
    args = parser.parse_args()

    try:
        if args.out is None:
            misses = pin_openings(args.lef, args.tech, args.design)
            for miss in misses:
                print(f"MISS {miss}")
            print(f"abstract_lef: {len(misses)} pin openings missed in {args.lef}")
            return 1 if misses else 0

        block = read_abstract(args.lef, args.design)
        rules = layer_spacing(args.tech, block["dbu"])
        obs, counts = rewrite(block, rules)
        start, end = block["obs_span"]
        with open(args.out, "w") as handle:
            handle.write(block["text"][:start] + obs + block["text"][end:])
        misses = pin_openings(args.out, args.tech, args.design)
    except (ValueError, OSError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1

    for layer, (holes, boxes) in counts.items():
        print(f"abstract_lef: {layer}: {holes} openings, {boxes} rectangles")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"abstract_lef: {args.out} still misses {len(misses)} pin openings", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
