#!/usr/bin/env python3

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);")


def block_ports(path, design):
    """Ports of the block's module in declaration order, as (direction, range, name)."""
    ports = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                for name in match.group(3).split(","):
                    ports.append((match.group(1), (match.group(2) or "").replace(" ", ""), name.strip()))
            elif ports and line.strip() and not line.lstrip().startswith("//"):
                break
    if not ports:
        raise ValueError(f"{path}: no port declarations of module {design}")
    return ports


def width(bits):
    if not bits:
        return 1
    high, low = (int(value) for value in bits[1:-1].split(":"))
    return abs(high - low) + 1


def main():
    parser = argparse.ArgumentParser(description="Top netlist that holds one copy of the block.")
    parser.add_argument("netlist")
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--supply", action="append", default=None,
                        help="supply port left to the power grid (default VDD and VSS)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    supplies = set(args.supply or ["VDD", "VSS"])

    try:
        ports = [port for port in block_ports(args.netlist, args.design) if port[2] not in supplies]
    except (OSError, ValueError) as error:
        print(f"top_netlist: {error}", file=sys.stderr)
        return 1

    lines = [f"module {args.top} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {args.design} {args.instance} (", connections, "  );", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"top_netlist: {args.top} with {len(ports)} ports, {sum(width(bits) for _, bits, _ in ports)} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
