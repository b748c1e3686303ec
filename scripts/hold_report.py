#!/usr/bin/env python3
"""Hold-buffer area and worst hold slack by path class, for each corner and mode."""

import argparse
import csv
import os
import sys

from listed import read_rows, verdict

CLASSES = ["cross", "sram", "scan", "other"]
LABELS = {"cross": "cross-domain", "sram": "SRAM pins", "scan": "scan", "other": "other"}
SHARE_LIMIT = 0.08


def read_table(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    misses = []
    for corner in args.corners:
        folder = os.path.join(args.reports, corner)
        try:
            summary = {row["figure"]: float(row["value"]) for row in read_table(os.path.join(folder, "summary.tsv"))}
            cell_area = summary["standard_cell_area_um2"]
            buffers = read_table(os.path.join(folder, "hold_buffers.tsv"))
            ends = {mode: read_table(os.path.join(folder, f"hold_{mode}.tsv")) for mode in args.modes}
            buffer_area = {name: 0.0 for name in CLASSES}
            buffer_count = {name: 0 for name in CLASSES}
            for row in buffers:
                kind = row["class"] if row["class"] in CLASSES else "other"
                buffer_area[kind] += float(row["area_um2"])
                buffer_count[kind] += 1
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  hold report could not read {folder}: {error}")
            return 1
        if not buffers or cell_area <= 0:
            print(f"FAIL  {folder} lists no hold buffer or no cell area")
            return 1

        total = sum(buffer_area.values())
        share = total / cell_area
        for mode in args.modes:
            worst = {}
            failing = {name: 0 for name in CLASSES}
            for row in ends[mode]:
                kind = row["class"] if row["class"] in CLASSES else "other"
                slack = float(row["slack_ps"])
                worst[kind] = min(worst.get(kind, slack), slack)
                failing[kind] += slack < 0
            print(f"\n{mode} at {corner.upper()}")
            print(f"  {'class':13} {'buffers':>8} {'area um2':>9} {'worst hold ps':>14} {'failing':>8}")
            for kind in CLASSES:
                shown = f"{worst[kind]:14.1f}" if kind in worst else f"{'-':>14}"
                print(f"  {LABELS[kind]:13} {buffer_count[kind]:8d} {buffer_area[kind]:9.1f} {shown} {failing[kind]:8d}")
                if kind in worst and worst[kind] < 0:
                    misses.append((f"hold_report:{mode}/{corner}/{kind}",
                                   f"worst hold {worst[kind]:.1f} ps on {failing[kind]} endpoints"))
            print(f"  hold buffers {total:.1f} um2 of {cell_area:.1f} um2 of standard cells, "
                  f"{share:.1%} against {SHARE_LIMIT:.0%}")
        if share > SHARE_LIMIT:
            misses.append((f"hold_report:area/{corner}", f"hold buffers are {share:.1%} of the standard cells"))
    print()
    return verdict(read_rows(args.pending), misses)


if __name__ == "__main__":
    sys.exit(main())
