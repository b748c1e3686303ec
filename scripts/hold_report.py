#!/usr/bin/env python3
"""Hold-buffer area and worst hold slack by path class, for each corner and mode."""

import argparse
import csv
import os
import sys

from listed import read_rows, verdict

CLASSES = ["cross", "sram", "scan", "port", "other"]
LABELS = {"cross": "cross-domain", "sram": "SRAM pins", "scan": "scan", "port": "ports", "other": "other"}
SHARE_LIMIT = 0.08
# The summary gives the worst slack with two decimals, as the endpoint list does.
SUMMARY_TOLERANCE = 0.011


def read_table(path, columns):
    """Rows of a tab-separated table, each with a value in every named column."""
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if any(row.get(name) in (None, "") for name in columns) or None in row:
            raise ValueError(f"{path} line {number} is incomplete")
    if not rows:
        raise ValueError(f"{path} has no rows")
    return rows


def read_corner(folder, modes):
    summary = {row["figure"]: float(row["value"])
               for row in read_table(os.path.join(folder, "summary.tsv"), ["figure", "value"])}
    cell_area = summary["standard_cell_area_um2"]
    if cell_area <= 0:
        raise ValueError(f"{folder}/summary.tsv gives no cell area")
    buffers = read_table(os.path.join(folder, "hold_buffers.tsv"), ["instance", "area_um2", "class"])
    area = {name: 0.0 for name in CLASSES}
    count = {name: 0 for name in CLASSES}
    for row in buffers:
        kind = row["class"] if row["class"] in CLASSES else "other"
        area[kind] += float(row["area_um2"])
        count[kind] += 1

    ends = {}
    for mode in modes:
        path = os.path.join(folder, f"hold_{mode}.tsv")
        worst, failing, endpoints = {}, {name: 0 for name in CLASSES}, {name: 0 for name in CLASSES}
        for row in read_table(path, ["endpoint", "class", "slack_ps"]):
            kind = row["class"] if row["class"] in CLASSES else "other"
            slack = float(row["slack_ps"])
            worst[kind] = min(worst.get(kind, slack), slack)
            failing[kind] += slack < 0
            endpoints[kind] += 1
        # A list cut short loses endpoints without a trace, so its worst slack
        # is held to the one that the report stage summed up separately.
        expected = summary[f"hold_{mode}_worst_ps"]
        if abs(min(worst.values()) - expected) > SUMMARY_TOLERANCE:
            raise ValueError(f"{path} has {min(worst.values()):.2f} ps at worst, the summary "
                             f"{expected:.2f} ps, so the list is incomplete")
        ends[mode] = {"worst": worst, "failing": failing, "endpoints": endpoints}
    return {"cell_area": cell_area, "area": area, "count": count, "ends": ends,
            "sizes": {"hold buffers": len(buffers),
                      **{f"{mode} endpoints": sum(ends[mode]["endpoints"].values()) for mode in modes}}}


def table(corner, mode, figures):
    ends = figures["ends"][mode]
    total = sum(figures["area"].values())
    share = total / figures["cell_area"]
    lines = [f"{mode} at {corner.upper()}",
             f"  {'class':13} {'buffers':>8} {'area um2':>9} {'worst hold ps':>14} {'failing':>8} {'endpoints':>10}"]
    for kind in CLASSES:
        worst = ends["worst"]
        shown = f"{worst[kind]:14.1f}" if kind in worst else f"{'-':>14}"
        lines.append(f"  {LABELS[kind]:13} {figures['count'][kind]:8d} {figures['area'][kind]:9.1f} {shown} "
                     f"{ends['failing'][kind]:8d} {ends['endpoints'][kind]:10d}")
    lines.append(f"  hold buffers {total:.1f} um2 of {figures['cell_area']:.1f} um2 of standard cells, "
                 f"{share:.1%} against {SHARE_LIMIT:.0%}")
    return lines, share


def write_report(path, corner, mode, lines, folder):
    with open(path, "w") as report:
        report.write(f"Hold report of tsa, {mode} mode at {corner.upper()}\n")
        report.write(f"Written by scripts/hold_report.py from {folder}\n")
        report.write("Slack in ps on the parasitics extracted in the ECO stage, the final layout before fill.\n"
                     "A hold buffer counts in the class of the worst hold path through it at this corner,\n"
                     "in either mode.\n\n")
        report.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", help="folder for one report a mode and corner (hold_MODE_CORNER.rpt)")
    args = parser.parse_args()

    corners = {}
    for corner in args.corners:
        folder = os.path.join(args.reports, corner)
        try:
            corners[corner] = read_corner(folder, args.modes)
        except (OSError, KeyError, ValueError, TypeError) as error:
            print(f"FAIL  hold report could not read {folder}: {error}")
            return 1

    # Every corner times the same layout under the same constraints, so a list
    # that is shorter at one corner was cut short.
    for name in corners[args.corners[0]]["sizes"]:
        sizes = {corner: figures["sizes"][name] for corner, figures in corners.items()}
        if len(set(sizes.values())) > 1:
            shown = ", ".join(f"{size} at {corner.upper()}" for corner, size in sizes.items())
            print(f"FAIL  hold report: the corners list different numbers of {name} ({shown})")
            return 1

    misses = []
    written = []
    for corner, figures in corners.items():
        for mode in args.modes:
            lines, share = table(corner, mode, figures)
            print()
            print("\n".join(lines))
            ends = figures["ends"][mode]
            for kind, worst in ends["worst"].items():
                if worst < 0:
                    misses.append((f"hold/{mode}/{corner}/{kind}",
                                   f"worst hold {worst:.1f} ps on {ends['failing'][kind]} endpoints"))
            written.append((corner, mode, lines))
        if share > SHARE_LIMIT:
            misses.append((f"hold_buffers/{corner}", f"hold buffers are {share:.1%} of the standard cells"))
    print()

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        for corner, mode, lines in written:
            path = os.path.join(args.out, f"hold_{mode}_{corner}.rpt")
            write_report(path, corner, mode, lines, os.path.join(args.reports, corner))
            print(f"wrote {path}")
    return verdict(read_rows(args.pending), misses)


if __name__ == "__main__":
    sys.exit(main())
