#!/usr/bin/env python3
"""Die windows that sign-off DRC runs checked, and their verdicts."""

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db


# A clip keeps whole the cells and wires that reach into its window but cuts
# the vias at its edge, so the vias give the window. The die is split evenly
# into windows of about 10 um (19 x 12 of 9.66 x 9.70 um here).
def window_of(path, die, columns, rows, cut_layers):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in cut_layers:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox().to_dtype(layout.dbu)
    if box.empty():
        raise ValueError(f"{path}: no via in the clip")
    column = int(box.center().x / (die.width() / columns))
    row = int(box.center().y / (die.height() / rows))
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    parser.add_argument("--window", type=float, default=10.0, help="window edge in um")
    parser.add_argument("--cut-layers", default="21,25,35,45,55,65,75", help="GDS layers of the vias V1 to V7")
    args = parser.parse_args()

    covered = set()
    status = 0
    die = None
    for run in args.runs:
        try:
            report = json.load(open(os.path.join(run, "report.json")))
            checks = report["checks"]
            check = next(item for item in checks if item.get("name") == "drc") if isinstance(checks, list) else checks["drc"]
            clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
            if not clips:
                raise ValueError("no window clips")
            if die is None:
                layout = db.Layout()
                layout.read(clips[0])
                die = layout.top_cell().dbbox()
                columns = math.ceil(die.width() / args.window)
                rows = math.ceil(die.height() / args.window)
            cut_layers = {int(layer) for layer in args.cut_layers.split(",")}
            windows = {window_of(clip, die, columns, rows, cut_layers) for clip in clips}
        except (OSError, KeyError, ValueError, StopIteration, json.JSONDecodeError) as error:
            print(f"FAIL  {run}: {error}")
            status = 1
            continue
        new = len(windows - covered)
        covered |= windows
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        print(f"{run}: {check['status']}, {len(clips)} windows ({new} not seen before), {violations} violations")
        if check["status"] != "pass" or violations != 0 or len(windows) != len(clips):
            status = 1
    if die is None:
        return 1
    total = columns * rows
    print(f"{len(covered)} of the die's {total} windows checked ({100.0 * len(covered) / total:.1f}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
