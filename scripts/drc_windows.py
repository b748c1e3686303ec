#!/usr/bin/env python3
"""Die windows that sign-off DRC runs checked, and their verdicts."""

import argparse
import glob
import json
import math
import os
import re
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


# Windows of an ECO: those that hold a cell that is new, gone or changed
# (fill too) or a wire of a net that is new or routed otherwise than in the
# start layout, both routed DEFs
def def_parts(path):
    units = None
    cells = {}
    nets = {}
    part = None
    name = None
    text = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            part = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == part:
            part = None
        elif part == "COMPONENTS" and words[0] == "-":
            at = words.index("(") if "(" in words else None
            if at:
                cells[words[1].replace("\\", "")] = (words[2], float(words[at + 1]), float(words[at + 2]))
        elif part == "NETS":
            if words[0] == "-":
                name = words[1].replace("\\", "")
                text = []
            text.append(line.strip())
            if line.rstrip().endswith(";") and name:
                nets[name] = " ".join(text)
                name = None
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    return units, cells, nets


def wire_points(text, units):
    words = text.split()
    points = []
    last = None
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words) and words[index - 1] != "RECT" and all(
                value == "*" or value.lstrip("-").isdigit() for value in words[index + 1:index + 3]):
            x = last[0] if words[index + 1] == "*" else float(words[index + 1]) / units
            y = last[1] if words[index + 2] == "*" else float(words[index + 2]) / units
            last = (x, y)
            points.append(last)
        elif word in ("NEW", "+", ";"):
            last = None
            points.append(None)
    return points


def touched_windows(start_def, final_def, die, columns, rows):
    _, start_cells, start_nets = def_parts(start_def)
    units, cells, nets = def_parts(final_def)
    added = [name for name, (master, _, _) in cells.items()
             if name not in start_cells and not master.startswith(("FILLER", "DECAP"))]
    rerouted = [name for name, text in nets.items() if start_nets.get(name) != text]
    if not rerouted:
        raise ValueError(f"{final_def}: no rerouted nets against {start_def}")
    width = die.width() / columns
    height = die.height() / rows
    windows = set()
    # Cells that are new, gone or otherwise, fill too, where they stand
    places = [cells[name] for name in cells if start_cells.get(name) != cells[name]]
    places += [start_cells[name] for name in start_cells if name not in cells]
    # Cells on the rerouted nets, such as spare cells taken into use
    for name in rerouted:
        for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", nets[name].split("+")[0]):
            instance = instance.replace("\\", "")
            if instance in cells:
                places.append(cells[instance])
    for _, x, y in places:
        windows.add((int(x / units / width), int(y / units / height)))
    for name in rerouted:
        previous = None
        for point in wire_points(nets[name], units):
            if point is None:
                previous = None
                continue
            if previous is None:
                windows.add((int(point[0] / width), int(point[1] / height)))
            else:
                steps = int(max(abs(point[0] - previous[0]) / width, abs(point[1] - previous[1]) / height) * 4) + 1
                for step in range(steps + 1):
                    x = previous[0] + (point[0] - previous[0]) * step / steps
                    y = previous[1] + (point[1] - previous[1]) * step / steps
                    windows.add((int(x / width), int(y / height)))
            previous = point
    return len(added), len(rerouted), windows


# Windows that hold a cell (by its LEF outline, macros included) or a wire
# or via of a routed net, special nets too
def occupied_windows(path, lefs, die, columns, rows):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    units = None
    part = None
    width = die.width() / columns
    height = die.height() / rows
    windows = set()

    def add_box(x1, y1, x2, y2):
        for column in range(max(0, int(x1 / width)), min(columns - 1, int(x2 / width)) + 1):
            for row in range(max(0, int(y1 / height)), min(rows - 1, int(y2 / height)) + 1):
                windows.add((column, row))

    text = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
            part = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == part:
            part = None
        elif part == "COMPONENTS" and words[0] == "-" and "(" in words:
            if units is None:
                raise ValueError(f"{path}: no UNITS line before COMPONENTS")
            at = words.index("(")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            if words[2] not in sizes:
                raise ValueError(f"{path}: no LEF size for {words[2]}")
            size = sizes[words[2]]
            orientation = words[at + 4] if len(words) > at + 4 else "N"
            if orientation in ("E", "W", "FE", "FW"):
                size = size[::-1]
            add_box(x, y, x + size[0], y + size[1])
        elif part in ("NETS", "SPECIALNETS"):
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                previous = None
                for point in wire_points(" ".join(text), units):
                    if point is None:
                        previous = None
                        continue
                    start = previous or point
                    add_box(min(start[0], point[0]), min(start[1], point[1]),
                            max(start[0], point[0]), max(start[1], point[1]))
                    previous = point
                text = []
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    parser.add_argument("--window", type=float, default=10.0, help="window edge in um")
    parser.add_argument("--cut-layers", default="21,25,35,45,55,65,75", help="GDS layers of the vias V1 to V7")
    parser.add_argument("--def", dest="def_file", help="routed DEF of an ECO")
    parser.add_argument("--start", help="routed DEF that the ECO started from")
    parser.add_argument("--marked", help="with --def: list the windows that hold cells whose names begin so")
    parser.add_argument("--occupied", action="store_true",
                        help="with --def: list the windows that hold cells or wires and were not drawn")
    parser.add_argument("--preview", action="store_true",
                        help="runs stopped once their clips were written: list each one's windows, judge nothing")
    args = parser.parse_args()

    covered = set()
    status = 0
    die = None
    for run in args.runs:
        try:
            if not args.preview:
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
        if args.preview:
            print(f"{run}: {len(clips)} windows ({new} not seen before): "
                  + " ".join(f"{column},{row}" for column, row in sorted(windows)))
            continue
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        print(f"{run}: {check['status']}, {len(clips)} windows ({new} not seen before), {violations} violations")
        if check["status"] != "pass" or violations != 0 or len(windows) != len(clips):
            status = 1
    if die is None:
        return 1
    total = columns * rows
    print(f"{len(covered)} of the die's {total} windows checked ({100.0 * len(covered) / total:.1f}%)")
    if args.def_file and args.start:
        try:
            added, rerouted, touched = touched_windows(args.start, args.def_file, die, columns, rows)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            return 1
        drawn = touched & covered
        print(f"ECO windows ({added} new cells, {rerouted} new or rerouted nets): {len(touched)}, drawn {len(drawn)}")
        print("  not drawn: " + (" ".join(f"{column},{row}" for column, row in sorted(touched - covered)) or "none"))
    if args.def_file and args.occupied:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                if name.startswith(("asap7sc7p5t_28_", "fakeram", "fakeregfile"))]
        try:
            occupied = occupied_windows(args.def_file, lefs, die, columns, rows)
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL  {error}")
            return 1
        missing = occupied - covered
        print(f"windows with cells or wires: {len(occupied)}, drawn {len(occupied & covered)}")
        print("  not drawn: " + (" ".join(f"{column},{row}" for column, row in sorted(missing)) or "none"))
        if missing and not args.preview:
            status = 1
    if args.def_file and args.marked:
        try:
            units, cells, _ = def_parts(args.def_file)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            return 1
        width = die.width() / columns
        height = die.height() / rows
        marked = {(int(x / units / width), int(y / units / height))
                  for name, (_, x, y) in cells.items() if name.startswith(args.marked)}
        if not marked:
            print(f"FAIL  {args.def_file}: no cell named {args.marked}*")
            return 1
        print(f"windows with {args.marked}* cells: {len(marked)}, drawn {len(marked & covered)}")
        print("  not drawn: " + (" ".join(f"{column},{row}" for column, row in sorted(marked - covered)) or "none"))
    return status


if __name__ == "__main__":
    sys.exit(main())
