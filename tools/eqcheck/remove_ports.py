#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="turn output ports of a netlist's top module into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    head = re.search(rf"\bmodule\s+\\?{re.escape(options.top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not head:
        sys.exit(f"remove_ports: no module {options.top} in {options.netlist}")
    end = text.find("endmodule", head.end())
    body = text[head.end():end]

    names = [name.strip() for name in head.group(2).split(",")]
    kept = [name for name in names if name not in options.port]
    if len(kept) + len(options.port) != len(names):
        sys.exit(f"remove_ports: {options.top} lacks a port of {' '.join(options.port)}")
    for port in options.port:
        body, found = re.subn(rf"(^|;)(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1\2wire\3{port};", body, count=1, flags=re.M)
        if not found:
            sys.exit(f"remove_ports: {port} is no output of {options.top}")

    header = text[head.start():head.start(2)] + ", ".join(kept) + text[head.end(2):head.end()]
    Path(options.output).write_text(text[:head.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
