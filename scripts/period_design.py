#!/usr/bin/env python3
"""Design description with another clk_smp period.

Writes a copy of design.json whose clk_smp period is the one given, clk_fab's
twice that, and clk_ring's as it stands, for the bench at other speed grades.
The RTL, bench and cases are today's.
"""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--period", required=True, type=float, help="clk_smp period in ns")
parser.add_argument("--design", required=True, help="design description to write")
args = parser.parse_args()

design = json.load(open("design.json"))
periods = {"clk_smp": args.period, "clk_fab": round(2 * args.period, 3)}
seen = set()
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
        seen.add(clock["port"])
missing = set(periods) - seen
if missing:
    raise SystemExit(f"period_design.py: design.json has no clock {', '.join(sorted(missing))}")
Path(args.design).parent.mkdir(parents=True, exist_ok=True)
with open(args.design, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"period_design.py: clk_smp {periods['clk_smp']} ns, clk_fab {periods['clk_fab']} ns in {args.design}")
