#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# wrapper: an optional register stage on the read gate's enable
WRAPPER = "ram_1r1w_64x64.v"
WRAPPER_EDITS = [
    (
        "module ram_1r1w_64x64 (\n",
        "module ram_1r1w_64x64 #(parameter LATE_READ_ENABLE = 0) (\n",
    ),
    (
        "    wire write_clock;\n",
        "    wire write_clock;\n"
        "\n"
        "    reg read_enable_late;\n"
        "\n"
        "    always @(posedge clk)\n"
        "        read_enable_late <= read_enable | gate_reset;\n"
        "\n"
        "    wire read_gate_enable = LATE_READ_ENABLE ? read_enable_late : (read_enable | gate_reset);\n",
    ),
    (
        "    clock_gate u_read_gate (\n"
        "        .clk(clk),\n"
        "        .enable(read_enable | gate_reset),\n",
        "    clock_gate u_read_gate (\n"
        "        .clk(clk),\n"
        "        .enable(read_gate_enable),\n",
    ),
]

# posterior memory: the stage is on in bank 0 only
BANKS = "posterior_memory.v"
BANKS_EDITS = [
    (
        "            ram_1r1w_64x64 u_ram (\n",
        "            ram_1r1w_64x64 #(.LATE_READ_ENABLE(macro == 0)) u_ram (\n",
    ),
]


def edit(path, edits):
    text = path.read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            first = old.strip().splitlines()[0]
            print(f"{path}: '{first}' found {count} times, expected once", file=sys.stderr)
            return False
        text = text.replace(old, new)
    path.write_text(text)
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Copy the grade's RTL with the read gate of the posterior memory's bank 0 "
        "enabled one cycle late.")
    parser.add_argument("--rtl", default="build/fast/src/rtl", help="RTL folder of the grade's copy")
    parser.add_argument("--out", required=True, help="folder of the damaged copy, replaced")
    args = parser.parse_args()

    source = Path(args.rtl)
    out = Path(args.out)
    if not (source / WRAPPER).is_file() or not (source / BANKS).is_file():
        print(f"{source}: no {WRAPPER} or {BANKS}", file=sys.stderr)
        return 1

    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    # a copy that was only partly edited is removed
    if not (edit(out / WRAPPER, WRAPPER_EDITS) and edit(out / BANKS, BANKS_EDITS)):
        shutil.rmtree(out)
        return 1

    print(f"{out}: read gate of u_ldpc.u_posterior.bank[0].u_ram enabled one cycle late")
    return 0


if __name__ == "__main__":
    sys.exit(main())
