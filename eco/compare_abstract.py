#!/usr/bin/env python3
"""Compare two abstracts pin by pin and obstruction by obstruction, whatever their order."""

import sys


def blocks(path):
    found = {}
    name = None
    body = []
    for line in open(path):
        words = line.split()
        if name is None and words[:1] in (["PIN"], ["OBS"]):
            name = " ".join(words[:2])
            body = [line.strip()]
            continue
        if name is not None:
            body.append(line.strip())
            if (name == "OBS" and words == ["END"]) or (name != "OBS" and words == ["END", name.split()[1]]):
                found.setdefault(name, []).append("\n".join(body))
                name = None
        elif words:
            found.setdefault("header", []).append(line.strip())
    return found


# --pins-only leaves the obstructions out, for a layout of its own on the same pins
paths = [arg for arg in sys.argv[1:] if arg != "--pins-only"]
before, after = blocks(paths[0]), blocks(paths[1])
names = set(before) | set(after)
if "--pins-only" in sys.argv:
    names.discard("OBS")
differ = sorted(name for name in names if sorted(before.get(name, [])) != sorted(after.get(name, [])))
for name in differ:
    print(f"abstract: {name} differs")
pins = sum(1 for name in before if name.startswith("PIN"))
compared = "the header" if "--pins-only" in sys.argv else "the obstructions"
print(f"abstract: {pins} pins and {compared} compared, {len(differ)} differ")
sys.exit(1 if differ else 0)
