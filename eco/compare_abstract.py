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


before, after = blocks(sys.argv[1]), blocks(sys.argv[2])
differ = sorted(name for name in set(before) | set(after) if sorted(before.get(name, [])) != sorted(after.get(name, [])))
for name in differ:
    print(f"abstract: {name} differs")
pins = sum(1 for name in before if name.startswith("PIN"))
print(f"abstract: {pins} pins and the obstructions compared, {len(differ)} differ")
sys.exit(1 if differ else 0)
