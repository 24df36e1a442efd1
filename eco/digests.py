#!/usr/bin/env python3
"""Digests of the frozen DEF, the changed DEF and the changed GDS, against a recorded set."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# the library's and each structure's dates are cleared, since every GDS merge writes its own
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"digests: {path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"digests: {path} has a record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"digests: {path} has a date record of length {length} at byte {position}")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        position += length
        if kind == 0x04:
            break
    if not dated:
        sys.exit(f"digests: {path} has no library record")
    return digest.hexdigest()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--frozen-def", required=True)
parser.add_argument("--changed-def", required=True)
parser.add_argument("--changed-gds", required=True)
parser.add_argument("--expected", required=True, help="file of 'digest name' lines")
args = parser.parse_args()

found = {
    "frozen.def": file_digest(args.frozen_def),
    "changed.def": file_digest(args.changed_def),
    "changed.gds": gds_digest(args.changed_gds),
}

expected = {}
with open(args.expected) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"digests: cannot read '{line.strip()}' in {args.expected}")
        expected[fields[1]] = fields[0]

missed = 0
for name, digest in found.items():
    if name not in expected:
        print(f"MISS {name}: no recorded digest")
        missed += 1
    elif expected[name] != digest:
        print(f"MISS {name}: {digest}, recorded {expected[name]}")
        missed += 1
    else:
        print(f"{name}: {digest}")
for name in sorted(set(expected) - set(found)):
    print(f"MISS {name}: recorded but not computed")
    missed += 1

print("DIGESTS " + ("FAIL" if missed else "PASS"))
sys.exit(1 if missed else 0)
