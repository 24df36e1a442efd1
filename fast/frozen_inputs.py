"""Hold the frozen design's build inputs to the digests of release 1.1's commit.

--write COMMIT makes the digest list from the repository's history (run by hand when the list
is made, never in the build); the check compares the files of a tree with it. A file that
differs or is new must be named in the allowance file with its reason.
"""
import argparse
import csv
import hashlib
import os
import subprocess
import sys

ROOTS = ["rtl", "constraints", "design.json", "flow", "tools/flow.mk", "tools/synth.mk", "tools/synth.tcl"]


def tree_files(root):
    found = []
    for entry in ROOTS:
        path = os.path.join(root, entry)
        if os.path.isfile(path):
            found.append(entry)
        for folder, _, names in os.walk(path):
            for name in names:
                found.append(os.path.relpath(os.path.join(folder, name), root))
    return sorted(found)


def digest(data):
    return hashlib.sha256(data).hexdigest()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--digests", required=True, help="the digest list (sha256sum format)")
parser.add_argument("--allowed", help="files that may differ or be new, with their reasons (CSV: path,kind,reason)")
parser.add_argument("--root", default=".", help="the tree to check")
parser.add_argument("--write", metavar="COMMIT", help="write the digest list from this commit")
args = parser.parse_args()

if args.write:
    names = subprocess.run(["git", "ls-tree", "-r", "--name-only", args.write, "--"] + ROOTS, check=True,
                           capture_output=True, text=True).stdout.split()
    with open(args.digests, "w") as out:
        out.write(f"# the frozen design's build inputs at {args.write}, written by fast/frozen_inputs.py --write\n")
        for name in sorted(names):
            data = subprocess.run(["git", "show", f"{args.write}:{name}"], check=True, capture_output=True).stdout
            out.write(f"{digest(data)}  {name}\n")
    sys.exit(0)

expected = {}
for line in open(args.digests):
    if line.startswith("#") or not line.strip():
        continue
    value, name = line.split(None, 1)
    expected[name.strip()] = value
allowed = {}
if args.allowed:
    for row in csv.DictReader(open(args.allowed)):
        allowed[row["path"]] = (row["kind"], row["reason"])

misses = []
held = changed = added = 0
present = set(tree_files(args.root))
for name, value in sorted(expected.items()):
    path = os.path.join(args.root, name)
    if name not in present:
        misses.append(f"MISS {name}: in the digest list, missing from the tree")
        continue
    if digest(open(path, "rb").read()) == value:
        held += 1
    elif allowed.get(name, ("",))[0] == "differs":
        changed += 1
        print(f"differs as allowed: {name} ({allowed[name][1]})")
    else:
        misses.append(f"MISS {name}: content differs from the frozen design's")
for name in sorted(present - set(expected)):
    if allowed.get(name, ("",))[0] == "new":
        added += 1
    else:
        misses.append(f"MISS {name}: a new file among the frozen design's inputs")
for name, (kind, _) in sorted(allowed.items()):
    if kind == "differs" and name in expected and name in present \
            and digest(open(os.path.join(args.root, name), "rb").read()) == expected[name]:
        misses.append(f"MISS {name}: allowed to differ but equal, so the allowance must go")

for line in misses:
    print(line)
verdict = "FAIL" if misses else "PASS"
print(f"FROZEN INPUTS {verdict}: {held} equal, {changed} differ as allowed, {added} new as allowed, "
      f"{len(misses)} misses")
sys.exit(1 if misses else 0)
