#!/usr/bin/env python3
"""Design description for an earlier release's RTL with today's bench."""

import argparse
import io
import json
import subprocess
import sys
import tarfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--commit", required=True, help="commit of the release")
parser.add_argument("--id", required=True, help="that release's ID, as 0x54534103")
parser.add_argument("--out", required=True, help="folder for its RTL, under the project root")
parser.add_argument("--design", required=True, help="design description to write")
parser.add_argument("--base", default="design.json", help="today's design description to start from")
parser.add_argument("--runs", nargs="+", help="bench runs to keep, all of today's by default")
args = parser.parse_args()

out = Path(args.out)
if out.is_absolute() or ".." in out.parts:
    sys.exit("release_rtl.py: --out must lie under the project root")

# RTL and file list of the release
archive = subprocess.run(["git", "archive", args.commit, "rtl", "design.json"], capture_output=True)
if archive.returncode != 0:
    sys.exit(f"release_rtl.py: no sources for {args.commit}: {archive.stderr.decode().strip()}")
out.mkdir(parents=True, exist_ok=True)
with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
    tar.extractall(out)
release_files = json.load(open(out / "design.json"))["files"]

# Everything else is today's: bench, cases, model and memory models
design = json.load(open(args.base))
design["files"] = [str(out / path) for path in release_files]
design["bench"]["defines"]["TSA_ID"] = "32'h%08x" % int(args.id, 0)
if args.runs:
    known = design["bench"]["plusargs"]
    runs = [f"+test={name}" for name in args.runs]
    unknown = [run for run in runs if run not in known]
    if unknown:
        sys.exit(f"release_rtl.py: not a run of today's bench: {' '.join(unknown)}")
    design["bench"]["plusargs"] = runs
Path(args.design).parent.mkdir(parents=True, exist_ok=True)
with open(args.design, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"release_rtl.py: RTL of {args.commit} in {out}, ID {args.id}, {args.design}")
