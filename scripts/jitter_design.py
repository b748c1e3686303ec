#!/usr/bin/env python3
"""Design description with the late-resolving synchronizer model in the bench."""

import argparse
import json
import sys
from pathlib import Path

SYNCHRONIZER = "rtl/synchronizer.sv"
MODEL = "tb/synchronizer_late.sv"
CONFIG_RING = "rtl/config_ring.sv"
CLEAR_HELD = "handshake_clear <= both_in_reset || clear_decided;"
CLEAR_SHORT = "handshake_clear <= both_in_reset;"

parser = argparse.ArgumentParser()
parser.add_argument("--base", default="design_tsa1333.json", help="design description to start from")
parser.add_argument("--design", required=True, help="design description to write")
parser.add_argument("--run", default="all_reset", help="bench run to keep")
parser.add_argument("--plusargs", default="", help="the model's plusargs, added to the run")
parser.add_argument("--short-clear", metavar="FOLDER",
                    help="write config_ring.sv to FOLDER with the clear dropped together with the toggle, and use it")
args = parser.parse_args()

design = json.load(open(args.base))
files = design["files"]
if SYNCHRONIZER not in files:
    sys.exit(f"jitter_design.py: {args.base} does not list {SYNCHRONIZER}")
files.remove(SYNCHRONIZER)

# The model holds system tasks, which the RTL may not, so it goes with the
# bench and the design check still reads the RTL's own files.
design["bench"]["files"].insert(0, MODEL)

if args.short_clear:
    folder = Path(args.short_clear)
    if folder.is_absolute() or ".." in folder.parts:
        sys.exit("jitter_design.py: --short-clear must lie under the project root")
    text = Path(CONFIG_RING).read_text()
    if text.count(CLEAR_HELD) != 1:
        sys.exit(f"jitter_design.py: '{CLEAR_HELD}' is not found exactly once in {CONFIG_RING}")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(CONFIG_RING).name
    copy.write_text(text.replace(CLEAR_HELD, CLEAR_SHORT))
    files[files.index(CONFIG_RING)] = str(copy)

run = f"+test={args.run}"
if run not in design["bench"]["plusargs"]:
    sys.exit(f"jitter_design.py: {run} is not a run of {args.base}")
design["bench"]["plusargs"] = [" ".join([run] + args.plusargs.split())]

Path(args.design).parent.mkdir(parents=True, exist_ok=True)
with open(args.design, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"jitter_design.py: {args.design}, run {design['bench']['plusargs'][0]}")
