#!/usr/bin/env python3
"""Utilization and outline of a layout against the floorplan's plan."""

import argparse
import os
import re
import sys

from listed import read_rows, verdict

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
LEFT_OUT = ("FILLER", "DECAP")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_layout(path, sizes):
    """Core box from the rows, and the area of placed cells, taps and macros."""
    dbu = None
    rows = []
    area = 0.0
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count = int(words[7]) if words[6] == "DO" else 1
            step = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
            rows.append((x, y, x + count * step, y))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components and words[0] == "-":
            master = words[2]
            if master.startswith(LEFT_OUT):
                continue
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            area += sizes[master]
    if not dbu or not rows:
        raise ValueError("no units or no rows")
    return dbu, rows, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/12_final.def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [os.path.join(folder, name) for name in sorted(os.listdir(folder))
                if name.startswith(("asap7sc7p5t_28_", "fakeram", "fakeregfile"))]
    try:
        sizes = read_sizes(lefs)
        dbu, rows, area = read_layout(args.def_file, sizes)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  utilization could not read the layout: {error}")
        return 1

    row_height = 0.27
    low_x = min(row[0] for row in rows) / dbu
    high_x = max(row[2] for row in rows) / dbu
    low_y = min(row[1] for row in rows) / dbu
    high_y = max(row[1] for row in rows) / dbu + row_height
    width, height = high_x - low_x, high_y - low_y
    utilization = area / (width * height)
    aspect = width / height
    print(f"core {width:.3f} x {height:.3f} um, outline {aspect:.2f}:1 against {ASPECT}:1; "
          f"cells, taps and macros {area:.0f} um2, utilization {utilization:.1%} against {UTILIZATION:.0%}")
    misses = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(("utilization", f"{utilization:.1%}"))
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        misses.append(("outline", f"{aspect:.2f}:1"))
    return verdict(read_rows(args.pending), misses)


if __name__ == "__main__":
    sys.exit(main())
