"""Compares two Liberty views of one block arc by arc.

Each arc (pin, related pin, timing type) is reduced to the largest value of its delay or
constraint tables. Prints the arcs that either view lacks, the clock's minimum period in
each, and the arcs whose value moved most. Exits 1 when the views differ in pins or arcs,
or when a view has no arc at all.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--top", type=int, default=8, help="moved arcs to print")
parser.add_argument("--skip", default="", help="regular expression of pins left out of the moved arcs")
args = parser.parse_args()

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def blocks(text, keyword):
    """Yields (name, body) of every 'keyword (name) { ... }' group, braces matched."""
    for match in re.finditer(keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def arcs(path):
    text = open(path).read()
    found = {}
    pins = set()
    for pin, body in blocks(text, r"\bpin"):
        pins.add(pin)
        for _, timing in blocks(body, r"\btiming"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";\s]+)", timing)
            values = []
            for table in TABLES:
                for _, group in blocks(timing, table):
                    for row in re.findall(r"\"([^\"]+)\"", group.split("values", 1)[-1]):
                        values += [float(value) for value in row.split(",") if value.strip()]
            if values:
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational")
                found[key] = max(found.get(key, float("-inf")), max(values))
    if not found:
        sys.exit(f"compare_liberty: no arc in {path}")
    return pins, found


old_pins, old = arcs(args.old)
new_pins, new = arcs(args.new)
status = 0
for pin in sorted(old_pins ^ new_pins):
    print(f"pin only in {'old' if pin in old_pins else 'new'}: {pin}")
    status = 1
for key in sorted(set(old) ^ set(new)):
    print(f"arc only in {'old' if key in old else 'new'}: {key}")
    status = 1
for key in sorted(key for key in old if key[2] == "minimum_period" and key in new):
    print(f"minimum period of {key[0]}: {old[key]:.1f} ps, now {new[key]:.1f} ps")
common = sorted((key for key in old if key in new and key[2] != "minimum_period"
                 and not (args.skip and re.match(args.skip, key[0]))),
                key=lambda key: -abs(new[key] - old[key]))
print(f"{len(old_pins & new_pins)} pins in both, {len(common)} arcs compared; the arcs that moved most:")
for key in common[:args.top]:
    pin, related, kind = key
    print(f"  {pin} from {related} ({kind}): {old[key]:.1f} ps, now {new[key]:.1f} ps")
sys.exit(status)
