"""The 1.1 GHz grade's design description, written from the frozen design's.

It names the files of the grade's own copy of the sources (the frozen RTL and benches with
release 1.1.1's patches and the grade's own), the grade's core period and its constraints
and flow settings; everything else stays as the frozen design's description has it.
"""
import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the frozen design's design.json")
parser.add_argument("--copy", required=True, help="the grade's copy of rtl/ and tb/, relative to the project")
parser.add_argument("--period-ns", type=float, required=True, help="core clock period")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
parser.add_argument("--config", required=True, help="the grade's flow settings")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{args.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit("design.py: the frozen description has no single clock clk")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["flow"] = {"config": args.config, "sdc": [args.sdc]}
left = [path for path in design["files"] + design["bench"]["files"] if path.startswith(("rtl/", "tb/"))]
if left:
    raise SystemExit(f"design.py: still names a frozen file: {left}")
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
