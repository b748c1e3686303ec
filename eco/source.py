#!/usr/bin/env python3
"""Patched copy of the sources for an ECO, with its own design description."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the patched copy, under the project root")
parser.add_argument("--design", required=True, help="design description to write")
parser.add_argument("patches", nargs="*")
args = parser.parse_args()

out = Path(args.out)
if out.is_absolute() or ".." in out.parts:
    sys.exit("source.py: --out must lie under the project root")

# Fresh copy
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "model"):
    shutil.copytree(folder, out / folder)

# The four-state reset check of the copy runs the copy's xcheck_tb on the
# copy's RTL, because the script takes both from its own tree
shutil.copytree("sim", out / "sim")
for path in ("scripts/xcheck.sh", "tools/tools.mk"):
    (out / path).parent.mkdir(exist_ok=True)
    shutil.copy2(path, out / path)

# Patches in order; a patch that does not apply exactly stops the copy
for patch in args.patches:
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out)], stdin=stream, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"source.py: {patch} does not apply")

# Design description with the copy's paths
design = json.load(open("design.json"))


def moved(path):
    return str(out / path) if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
Path(args.design).parent.mkdir(parents=True, exist_ok=True)
with open(args.design, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"source.py: {out} with {len(args.patches)} patches, {args.design}")
