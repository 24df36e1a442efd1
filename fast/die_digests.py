#!/usr/bin/env python3
"""Digests of a die's DEF and GDS against a recorded set."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# every GDS merge writes its own dates into the library and structure records, so those are cleared
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    dated = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"die_digests: {path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"die_digests: {path} has a record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"die_digests: {path} has a date record of length {length} at byte {position}")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not dated or not ended:
        sys.exit(f"die_digests: {path} has no library record or no end of library")
    return digest.hexdigest()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--expected", required=True, help="file of 'digest name' lines, names die.def and die.gds")
parser.add_argument("--write", action="store_true", help="write the found digests to --expected instead")
args = parser.parse_args()

found = {"die.def": file_digest(args.def_file), "die.gds": gds_digest(args.gds)}

if args.write:
    with open(args.expected, "w") as out:
        out.write(f"# written by fast/die_digests.py --write from {args.def_file} and {args.gds}\n")
        for name, digest in found.items():
            out.write(f"{digest} {name}\n")
    sys.exit(0)

expected = {}
with open(args.expected) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"die_digests: cannot read '{line.strip()}' in {args.expected}")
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
    print(f"MISS {name}: recorded, not found")
    missed += 1
print("DIGESTS FAIL" if missed else "DIGESTS PASS")
sys.exit(1 if missed else 0)
