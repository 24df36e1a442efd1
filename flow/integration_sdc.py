#!/usr/bin/env python3
"""Integration constraints of one mode, with the port budgets as plain numbers."""

import argparse
import re
import sys

MODE_TEST = re.compile(r"^if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{$")
STITCH_TEST = re.compile(r"^if \{\$stitched\} \{$")
STITCH_SET = re.compile(r"^set stitched ")
ARRIVAL_SET = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
PORT_DELAY = re.compile(r"^(set_(?:input|output)_delay) \{\*\}\$(\w+) (-max |-min )?(\S+) (.+)$")
HELPER_SOURCE = re.compile(r"^source \S*sdc\.tcl$")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|::env|\{\*\}|^\s*source |^\s*if ")


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}: unread line: {line.strip()}")
            arrivals[words[0]] = float(words[1])
    if not arrivals:
        raise ValueError(f"{path}: no clock")
    return arrivals


def number(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


def convert(lines, slow, fast):
    """The sign-off mode of an SDC, with each port delay counted from the clock port."""
    out = []
    depth = []
    references = {}
    for raw in lines:
        line = raw.rstrip("\n")
        text = line.strip()

        if HELPER_SOURCE.match(text):
            continue

        # sign-off blocks are kept, their bodies taken out one level
        if MODE_TEST.match(text) or STITCH_TEST.match(text):
            depth.append("open")
            continue
        if text == "}" and depth:
            depth.pop()
            continue
        if STITCH_SET.match(text):
            while out and out[-1].lstrip().startswith("#"):
                out.pop()
            continue
        indent = "    " * len(depth)
        if indent and line.startswith(indent):
            line = line[len(indent):]

        match = ARRIVAL_SET.match(text)
        if match:
            variable, clock = match.groups()
            if clock not in slow or clock not in fast:
                raise ValueError(f"no mean arrival of {clock} at both corners")
            references[variable] = clock
            out.append(f"# budgets of {clock} count from its mean arrival at the registers, "
                       f"{number(slow[clock])} ps after the port at the slow corner and "
                       f"{number(fast[clock])} ps at the fast;")
            out.append("# input delays add it and output delays take it off, max delays at the slow arrival and min at the fast")
            continue

        match = PORT_DELAY.match(text)
        if match:
            command, variable, bound, value, targets = match.groups()
            if variable not in references:
                raise ValueError(f"port delay against an unknown reference: {text}")
            clock = references[variable]
            budget = float(value)
            bounds = [bound.strip()] if bound else ["-max", "-min"]
            for side in bounds:
                arrival = slow[clock] if side == "-max" else fast[clock]
                delay = budget + arrival if command == "set_input_delay" else budget - arrival
                out.append(f"{command} -clock {clock} {side} {number(delay)} {targets}")
            continue

        if LEFTOVER.search(line):
            raise ValueError(f"unconverted line: {text}")
        out.append(line)

    if depth:
        raise ValueError("unbalanced block")
    while out and not out[0].strip():
        out.pop(0)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--slow", required=True, help="mean clock arrivals at the slow corner")
    parser.add_argument("--fast", required=True, help="mean clock arrivals at the fast corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.sdc) as handle:
            lines = handle.readlines()
        out = convert(lines, read_arrivals(args.slow), read_arrivals(args.fast))
    except (OSError, ValueError) as error:
        print(f"integration SDC: {args.sdc}: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"integration SDC: {args.out} from {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
