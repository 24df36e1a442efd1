#!/usr/bin/env python3
"""Release 1.3's RTL outside the register-file wrappers against release 1.1.1's.

Registers are cut into inputs and outputs and the wrappers and clock gate cells into ports
named by instance, so one combinational miter compares every output, register and box input.
Exit 0 equal, 1 different, 2 no answer.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

WRAPPERS = ["ram_1r1w_64x64", "ram_1r1w_128x64"]
GATE_CELL = "ICGx1_ASAP7_75t_R"
NEW_PINS = ["gate_reset", "scan_en"]
NEW_REGISTERS = ["gate_reset"]
TOP = "fec_decoder"

GATE_CELL_BOX = f"""(* blackbox *)
module {GATE_CELL} (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

# damage: the odd staging macro reads with two address bits crossed
DAMAGE_FILE = "llr_staging.v"
DAMAGE_FROM = ".read_address(read_pointer),\n        .read_data(stage_data[127:64]),"
DAMAGE_TO = ".read_address({read_pointer[6:2], read_pointer[0], read_pointer[1]}),\n        .read_data(stage_data[127:64]),"


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def make_tree(root, patches, folder, damage):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(root / "rtl", folder / "rtl")
    for patch in patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-d", str(folder), "-p1", "--fuzz=0", "--batch", "--no-backup-if-mismatch"],
                                    stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"patch {patch} does not apply:\n{result.stdout}{result.stderr}")
    if damage:
        path = folder / "rtl" / DAMAGE_FILE
        text = path.read_text()
        if text.count(DAMAGE_FROM) != 1:
            raise RuntimeError(f"damage: connection not found once in {DAMAGE_FILE}")
        path.write_text(text.replace(DAMAGE_FROM, DAMAGE_TO))


def flatten_side(tree, name, work):
    """Writes the side's flat module, cut at registers and boxes, and lists its ports and boxes."""
    sources = " ".join(f"rtl/{path.name}" for path in sorted((tree / "rtl").glob("*.v")))
    script = f"""read_verilog -sv {work / 'gate_cell.v'}
read_verilog -sv {sources}
blackbox {' '.join(WRAPPERS)}
hierarchy -check -top {TOP}
proc
flatten
memory -nordff
opt_clean
dffunmap
opt_clean -purge
tee -q -o {work / (name + '_boxes.txt')} select -list {' '.join(TOP + '/t:' + wrapper for wrapper in WRAPPERS)}
tee -q -o {work / (name + '_gates.txt')} select -list {TOP}/t:{GATE_CELL}
tee -q -o {work / (name + '_outputs.txt')} select -list {TOP}/o:*
expose -evert -evert-dff
setundef -undriven -zero
setundef -zero
opt_clean
select -assert-none {TOP}/t:$*ff* {TOP}/t:$*FF* {TOP}/t:$*latch* {TOP}/t:$*LATCH* {TOP}/t:$mem*
tee -q -o {work / (name + '_ports.txt')} select -list {TOP}/i:* {TOP}/o:*
tee -q -o {work / (name + '_inputs.txt')} select -list {TOP}/i:*
rename {TOP} {name}
select {name}
write_rtlil -selected {work / (name + '.il')}
"""
    (work / f"{name}_flatten.ys").write_text(script)
    return subprocess.Popen(["yosys", "-q", "-l", str(work / f"{name}_flatten.log"), "-s", str(work / f"{name}_flatten.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, cwd=tree)


def names(path):
    lines = Path(path).read_text().split("\n")
    return {line.split("/", 1)[1] for line in lines if "/" in line}


CALL = re.compile(r"([^\s\\/]*\$func\$[^:\s]+:\d+)\$(\d+)")


def call_order(text):
    """Numbers the function calls of each source line and instance in the elaborator's order."""
    calls = {}
    for key, index in CALL.findall(text):
        calls.setdefault(key, set()).add(int(index))
    return {(key, index): rank for key, indices in calls.items() for rank, index in enumerate(sorted(indices))}


def stable_names(text, order):
    return CALL.sub(lambda match: f"{match[1]}$call{order[match[1], int(match[2])]}", text)


def escape(name):
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--old-patch", type=Path, action="append", default=[])
    parser.add_argument("--new-patch", type=Path, action="append", default=[])
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--damage", action="store_true", help="cross two read address bits of one wrapper")
    args = parser.parse_args()

    start = time.time()
    work = args.build.resolve()
    work.mkdir(parents=True, exist_ok=True)
    make_tree(args.root, args.old_patch, work / "old", False)
    make_tree(args.root, args.old_patch + args.new_patch, work / "new", args.damage)

    # both sides at once, two threads
    (work / "gate_cell.v").write_text(GATE_CELL_BOX)
    jobs = [flatten_side(work / "old", "gold", work), flatten_side(work / "new", "gate", work)]
    if any(job.wait() != 0 for job in jobs):
        print("wrapper equivalence: flattening failed, see gold_flatten.log and gate_flatten.log")
        return 2

    # names of registers that hold function results carry the elaborator's counter
    for side in ("gold", "gate"):
        order = call_order((work / f"{side}.il").read_text())
        for suffix in (".il", "_ports.txt", "_inputs.txt"):
            path = work / (side + suffix)
            path.write_text(stable_names(path.read_text(), order))
    gold_ports, gate_ports = names(work / "gold_ports.txt"), names(work / "gate_ports.txt")
    boxes = names(work / "gate_boxes.txt")
    if names(work / "gold_boxes.txt") != boxes or not boxes:
        print("wrapper equivalence: the wrapper instances differ between the sides")
        return 2
    gates = names(work / "gold_gates.txt")
    if names(work / "gate_gates.txt") != gates:
        print("wrapper equivalence: the clock gate cells differ between the sides")
        return 2

    # only the new wrapper pins and the gate_reset register may lack a partner
    expected = {f"{box}.{pin}" for box in boxes for pin in NEW_PINS}
    expected |= {f"{register}.{kind}" for register in NEW_REGISTERS for kind in "cdq"}
    gold_only = sorted(gold_ports - gate_ports)
    gate_only = sorted(gate_ports - gold_ports)
    unexpected = sorted(set(gate_only) - expected)
    missing = sorted(expected - set(gate_only))
    if gold_only or unexpected or missing:
        for label, items in (("only in 1.1.1", gold_only), ("only in 1.3, not expected", unexpected),
                             ("expected in 1.3, absent", missing)):
            for item in items[:20]:
                print(f"wrapper equivalence: {label}: {item}")
        return 2

    # classify the compared points
    gold_inputs = names(work / "gold_inputs.txt")
    matched = gold_ports & gate_ports
    box_pins = {port for port in matched if port.rsplit(".", 1)[0] in boxes}
    gate_pins = {port for port in matched if port.rsplit(".", 1)[0] in gates}
    registers = {port[:-2] for port in matched - box_pins - gate_pins if port[-2:] in (".q", ".d", ".c")}
    outputs = names(work / "gold_outputs.txt")
    box_inputs = {port for port in box_pins if port not in gold_inputs}
    widths = {name: int(width or 1) for width, name in
              re.findall(r"^\s*wire (?:width (\d+) )?(?:input|output) \d+ \\(\S+)$", (work / "gold.il").read_text(), re.M)}
    register_bits = sum(widths[name + ".q"] for name in registers)
    gate_inputs = {port for port in gate_pins if port not in gold_inputs}

    deletes = "\n".join(f"delete -port gate/w:{escape(port)}" for port in gate_only)
    script = f"""read_rtlil {work / 'gold.il'}
read_rtlil {work / 'gate.il'}
{deletes}
delete -port gold/w:scan_en gate/w:scan_en
cd gold
connect -set scan_en 1'b0
cd ..
cd gate
connect -set scan_en 1'b0
cd ..
opt_clean
miter -equiv -flatten gold gate miter
hierarchy -top miter
techmap
opt_clean
aigmap
setundef -zero
write_aiger -zinit {work / 'miter.aig'}
"""
    (work / "miter.ys").write_text(script)
    status = run(["yosys", "-q", "-l", str(work / "miter.log"), "-s", str(work / "miter.ys")], work / "miter.out")
    if status != 0:
        print(f"wrapper equivalence: NO ANSWER, the miter was not built, see {work / 'miter.log'}")
        return 2

    # fraiging proves the miter's one output constant zero
    status = run(["yosys-abc", "-c", f"read_aiger {work / 'miter.aig'}; &get; &cec -m"], work / "prove.log")
    log = (work / "prove.log").read_text()
    seconds = time.time() - start

    print(f"wrapper equivalence: {len(outputs)} outputs, {len(registers)} registers of {register_bits} bits (data and clock), "
          f"{len(box_inputs)} wrapper inputs and {len(box_pins) - len(box_inputs)} wrapper outputs on "
          f"{len(boxes)} wrappers, {len(gate_inputs)} clock gate inputs, scan_en held at 0")
    print(f"wrapper equivalence: unmatched in 1.3: {len(gate_only)} ports ({', '.join(NEW_PINS)} on every wrapper, "
          f"register {', '.join(NEW_REGISTERS)})")
    if status == 0 and re.search(r"^Networks are equivalent\.", log, re.M):
        print(f"wrapper equivalence: EQUAL in {seconds:.0f} s")
        return 0
    if re.search(r"^Networks are NOT EQUIVALENT", log, re.M):
        print(f"wrapper equivalence: DIFFERENT in {seconds:.0f} s, see {work / 'prove.log'}")
        return 1
    print(f"wrapper equivalence: NO ANSWER in {seconds:.0f} s (exit {status}), see {work / 'prove.log'}")
    return 2


if __name__ == "__main__":
    # a fault of the script is no answer, never a difference
    try:
        sys.exit(main())
    except Exception as error:
        print(f"wrapper equivalence: NO ANSWER, {type(error).__name__}: {error}")
        sys.exit(2)
