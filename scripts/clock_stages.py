#!/usr/bin/env python3
"""Stage table of a clock's span, from the latest SS sink and the earliest FF sink."""

import argparse
import csv
import os
import sys


def read_stages(path):
    """Cells on each sink's path, each with the wire into it and its own delay."""
    paths = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            stages = paths.setdefault(row["sink"], [])
            pin, delay = row["pin"], float(row["mean_ps"])
            name, _, port = pin.rpartition("/")
            if not name:
                stages.append({"cell": pin, "type": "port", "wire": 0.0, "delay": delay, "at": float(row["arrival_ps"])})
            elif port in ("A", "CLK") and not (stages and stages[-1]["cell"] == name):
                stages.append({"cell": name, "type": row["cell"].split("_ASAP7")[0], "wire": delay, "delay": 0.0,
                               "at": float(row["arrival_ps"])})
            else:
                stages[-1]["delay"] += delay
                stages[-1]["at"] = float(row["arrival_ps"])
    return paths


def table(args):
    corners = {corner: read_stages(os.path.join(args.stages, f"clock_stages_{corner}.tsv")) for corner in ("ss", "ff")}
    late_sink, early_sink = list(corners["ss"])[:2]
    for corner, paths in corners.items():
        for sink in (late_sink, early_sink):
            if sink not in paths:
                print(f"FAIL  no path to {sink} at {corner}")
                return 1
    for sink, label in ((late_sink, "latest SS sink"), (early_sink, "earliest FF sink")):
        ss, ff = corners["ss"][sink], corners["ff"][sink]
        if [stage["cell"] for stage in ss] != [stage["cell"] for stage in ff]:
            print(f"FAIL  the SS and FF paths to {sink} differ")
            return 1
        print(f"\n{label}: {sink}")
        print(f"{'stage':44} {'cell':10} {'SS cell':>8} {'SS wire':>8} {'FF cell':>8} {'FF wire':>8} {'SS-FF':>7}")
        for at_ss, at_ff in zip(ss, ff):
            gap = at_ss["delay"] + at_ss["wire"] - at_ff["delay"] - at_ff["wire"]
            print(f"{at_ss['cell'][:44]:44} {at_ss['type'][:10]:10} {at_ss['delay']:8.1f} {at_ss['wire']:8.1f} "
                  f"{at_ff['delay']:8.1f} {at_ff['wire']:8.1f} {gap:7.1f}")
        print(f"{'arrival':44} {'':10} {ss[-1]['at']:17.1f} {ff[-1]['at']:17.1f} {ss[-1]['at'] - ff[-1]['at']:7.1f}")

    # Where the span comes from: the shared stages' SS less FF delay, and
    # the branch to the latest SS sink at SS less that to the earliest FF sink at FF
    late, early = corners["ss"][late_sink], corners["ff"][early_sink]
    shared = 0
    while (shared < min(len(late), len(early)) and late[shared]["cell"] == early[shared]["cell"]
           and late[shared]["cell"] != late_sink.rpartition("/")[0]):
        shared += 1
    common_ss = corners["ss"][late_sink][shared - 1]["at"]
    common_ff = corners["ff"][early_sink][shared - 1]["at"]
    cells_ss = sum(stage["delay"] for stage in late[:shared])
    cells_ff = sum(stage["delay"] for stage in early[:shared])
    span = late[-1]["at"] - early[-1]["at"]
    print(f"\nspan {span:.1f} ps = shared stages {common_ss - common_ff:.1f} "
          f"(cells {cells_ss - cells_ff:.1f}, wires {common_ss - common_ff - cells_ss + cells_ff:.1f}, "
          f"up to {late[shared - 1]['cell']}) + branches {late[-1]['at'] - common_ss - early[-1]['at'] + common_ff:.1f} "
          f"(to the latest SS sink {late[-1]['at'] - common_ss:.1f} at SS, to the earliest FF sink "
          f"{early[-1]['at'] - common_ff:.1f} at FF)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages", default="build/flow",
                        help="folder of clock_stages_ss.tsv and clock_stages_ff.tsv, latest SS sink first")
    args = parser.parse_args()
    try:
        return table(args)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
