"""Holds every register-file clock pin of a flat netlist to a clock gate of its own.

Each rclk and wclk pin must be driven by an integrated clock gate, directly or through one
buffer, and that gate and buffer must drive nothing else. Exits 1 on any other pin, and
when the netlist has no register file or a statement that can't be read.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--macro", default="fakeregfile_", help="prefix of the register files' cell names")
parser.add_argument("--pins", type=int, default=46, help="register-file clock pins expected")
parser.add_argument("--report", help="table of each pin, its buffer and its gate")
args = parser.parse_args()

OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L", "rdata_out"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

text = open(args.netlist).read()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)

name = r"(\\\S+|[A-Za-z_][\w$]*)"
instance = re.compile(r"^\s*" + name + r"\s+" + name + r"\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)

cells = {}
drivers = {}
loads = {}
for statement in text.split(";"):
    words = statement.split()
    if not words or words[0] in KEYWORDS:
        continue
    match = instance.match(statement)
    if not match:
        sys.exit(f"check_macro_clocks: can't read the statement {statement.strip()[:120]!r}")
    cell, inst, body = match.groups()
    cells[inst] = cell
    for pin, net in connection.findall(body):
        net = " ".join(net.split())
        if not net or net.startswith("{"):
            continue
        if pin in OUTPUTS:
            drivers.setdefault(net, []).append((inst, pin))
        else:
            loads.setdefault(net, []).append((inst, pin))

macros = sorted(inst for inst, cell in cells.items() if cell.startswith(args.macro))
if not macros:
    sys.exit(f"check_macro_clocks: no {args.macro}* instance in {args.netlist}")

faults = []
rows = []
gates_used = {}


def only_driver(net):
    found = drivers.get(net, [])
    return found[0][0] if len(found) == 1 else None


for macro in macros:
    for port in ("rclk", "wclk"):
        nets = [net for net, pins in loads.items() if (macro, port) in pins]
        if len(nets) != 1:
            faults.append(f"{macro}/{port}: not connected")
            continue
        net = nets[0]
        if loads[net] != [(macro, port)]:
            faults.append(f"{macro}/{port}: its net {net} also feeds {len(loads[net]) - 1} other pins")
            continue
        driver = only_driver(net)
        buffer = ""
        if driver and re.match(r"(BUF|CKBUF)", cells[driver]):
            buffer = driver
            inputs = [net for net, pins in loads.items() if (buffer, "A") in pins]
            upstream = inputs[0] if len(inputs) == 1 else None
            if upstream is None or loads[upstream] != [(buffer, "A")]:
                faults.append(f"{macro}/{port}: buffer {buffer} is not fed by a net of its own")
                continue
            driver = only_driver(upstream)
        if not driver or not cells[driver].startswith("ICG"):
            kind = cells[driver] if driver else "nothing"
            faults.append(f"{macro}/{port}: driven by {kind} ({driver}), not by a clock gate")
            continue
        if driver in gates_used:
            faults.append(f"{macro}/{port}: gate {driver} also clocks {gates_used[driver]}")
            continue
        gates_used[driver] = f"{macro}/{port}"
        rows.append((macro, port, buffer or "-", cells[buffer] if buffer else "-", driver, cells[driver]))

pins = 2 * len(macros)
if pins != args.pins:
    faults.append(f"{pins} register-file clock pins, {args.pins} expected")

if args.report:
    with open(args.report, "w") as out:
        out.write("macro\tpin\tbuffer\tbuffer_cell\tgate\tgate_cell\n")
        for row in rows:
            out.write("\t".join(row) + "\n")

for fault in faults[:20]:
    print(f"check_macro_clocks: {fault}")
if faults:
    sys.exit(f"check_macro_clocks: FAIL, {len(faults)} of {pins} register-file clock pins without a gate of their own in {args.netlist}")
print(f"check_macro_clocks: PASS, {pins} register-file clock pins each on a gate of its own "
      f"({sum(1 for row in rows if row[2] != '-')} through a buffer) in {args.netlist}")
