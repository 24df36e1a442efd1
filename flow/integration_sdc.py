#!/usr/bin/env python3
"""Integration constraints of one mode at one corner, with the port budgets as plain numbers."""

import argparse
import re
import sys
import textwrap

MODE_TEST = re.compile(r"^if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{$")
STITCH_TEST = re.compile(r"^if \{\$stitched\} \{$")
STITCH_SET = re.compile(r"^set stitched ")
ARRIVAL_SET = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
PORT_DELAY = re.compile(r"^(set_(?:input|output)_delay) \{\*\}\$(\w+) (-max |-min )?(\S+) (.+)$")
HELPER_SOURCE = re.compile(r"^source \S*sdc\.tcl$")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|::env|\{\*\}|^\s*source |^\s*if ")


def read_arrivals(path):
    """Each clock's mean arrival at the registers, and the early and late arrival at its reference register."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}: unread line: {line.strip()}")
            arrivals[words[0]] = {"mean": float(words[1]), "early": float(words[3]), "late": float(words[4])}
    if not arrivals:
        raise ValueError(f"{path}: no clock")
    return arrivals


def number(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


def convert(lines, arrivals, corner):
    """The sign-off mode of an SDC, with each port delay counted from the clock port at one corner."""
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
            if clock not in arrivals:
                raise ValueError(f"no mean arrival of {clock} at the {corner} corner")
            references[variable] = clock
            times = arrivals[clock]
            note = (f"budgets of {clock} count from its mean arrival at the registers, {number(times['mean'])} ps "
                    f"after the port at the {corner} corner. The block was signed off against the register nearest "
                    f"that mean, which the clock reaches {number(times['early'])} ps early and "
                    f"{number(times['late'])} ps late under the derates. Input delays add the late arrival to max "
                    f"budgets and the early one to min budgets, and output delays take the early arrival off max "
                    f"budgets and the late one off min budgets.")
            out += textwrap.wrap(note, 98, initial_indent="# ", subsequent_indent="# ")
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
                if command == "set_input_delay":
                    delay = budget + arrivals[clock]["late" if side == "-max" else "early"]
                else:
                    delay = budget - arrivals[clock]["early" if side == "-max" else "late"]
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
    parser.add_argument("--arrival", required=True, help="clock arrivals at the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.sdc) as handle:
            lines = handle.readlines()
        out = convert(lines, read_arrivals(args.arrival), args.corner)
    except (OSError, ValueError) as error:
        print(f"integration SDC: {args.sdc}: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"integration SDC: {args.out} from {args.sdc} at the {args.corner} corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
