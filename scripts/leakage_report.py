#!/usr/bin/env python3
"""Leakage of the routed layout by corner, Vt, kind of cell, unit and setup slack."""

import argparse
import csv
import math
import os
import sys

VTS = ("R", "L", "SL")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MAIN_KINDS = {"register": "registers", "clock_gate": "clock gates", "tree": "tree buffers",
              "hold": "hold buffers", "logic": "other logic"}
APART_KINDS = {"spare": "spares", "port": "port buffers", "tie": "ties"}
CELL_COLUMNS = ["instance", "master", "vt", "kind", "unit", "leakage_nw", "setup_slack_ps"]
CHECK_COLUMNS = ["corner", "checkpoint", "cells", "no_path", "cells_uw", "groups_uw", "difference_percent", "seconds"]
# Lower bounds in ps, each bin up to the next
SLACK_BINS = [("negative", -math.inf), ("0-5", 0.0), ("5-10", 5.0), ("10-20", 10.0), ("20-40", 20.0), (">40", 40.0)]
NO_PATH = "no path"
GROUP_TOLERANCE = 0.005


class ReportError(Exception):
    pass


def read_tsv(path, columns):
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise ReportError(f"{path}: header {header} is not {columns}")
        rows = []
        for number, words in enumerate(reader, start=2):
            if len(words) != len(columns):
                raise ReportError(f"{path}:{number}: {len(words)} fields, not {len(columns)}")
            rows.append(dict(zip(columns, words)))
    if not rows:
        raise ReportError(f"{path} has no rows")
    return rows


def read_corner(folder, corner):
    cells = []
    for row in read_tsv(os.path.join(folder, corner, "cells.tsv"), CELL_COLUMNS):
        if row["vt"] not in VTS or not row["master"].endswith("_ASAP7_75t_" + row["vt"]):
            raise ReportError(f"{corner}: {row['instance']} has Vt {row['vt']} and master {row['master']}")
        if row["kind"] not in MAIN_KINDS and row["kind"] not in APART_KINDS:
            raise ReportError(f"{corner}: {row['instance']} is of unknown kind {row['kind']}")
        try:
            leakage = float(row["leakage_nw"])
            slack = float(row["setup_slack_ps"]) if row["setup_slack_ps"] else None
        except ValueError as error:
            raise ReportError(f"{corner}: {row['instance']}: {error}")
        if leakage < 0 or not math.isfinite(leakage) or (slack is not None and not math.isfinite(slack)):
            raise ReportError(f"{corner}: {row['instance']} has leakage {leakage} and slack {slack}")
        cells.append({"name": row["instance"], "vt": row["vt"], "kind": row["kind"], "unit": row["unit"],
                      "uw": leakage / 1000.0, "slack": slack})

    check = read_tsv(os.path.join(folder, corner, "check.tsv"), CHECK_COLUMNS)
    if len(check) != 1 or check[0]["corner"] != corner:
        raise ReportError(f"{corner}: check.tsv should hold one row for {corner}")
    check = check[0]
    listed = sum(cell["uw"] for cell in cells)
    if int(check["cells"]) != len(cells):
        raise ReportError(f"{corner}: cells.tsv has {len(cells)} cells, check.tsv {check['cells']}")
    if abs(listed - float(check["cells_uw"])) > 1e-4 * max(1.0, listed):
        raise ReportError(f"{corner}: cells.tsv adds up to {listed:.3f} uW, check.tsv says {check['cells_uw']}")
    groups = float(check["groups_uw"])
    if abs(listed - groups) > GROUP_TOLERANCE * groups:
        raise ReportError(f"{corner}: cells add up to {listed:.3f} uW against {groups:.3f} uW in the power groups")
    return cells, check


def slack_bin(slack):
    if slack is None:
        return NO_PATH
    label = SLACK_BINS[0][0]
    for name, bottom in SLACK_BINS:
        if slack >= bottom:
            label = name
    return label


def tally(cells):
    counts = {"cells": len(cells), "uw": sum((cell["uw"] for cell in cells), 0.0)}
    for vt in VTS:
        counts[vt + "_cells"] = sum(1 for cell in cells if cell["vt"] == vt)
        counts[vt + "_uw"] = sum((cell["uw"] for cell in cells if cell["vt"] == vt), 0.0)
    return counts


def grouped(cells, key, order):
    members = {label: [] for label in order}
    for cell in cells:
        members.setdefault(key(cell), []).append(cell)
    return [(label, tally(group)) for label, group in members.items()]


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def table_rows(corner, groups, total, split):
    rows = []
    for label, counts in groups:
        row = [corner, label, counts["cells"], share(counts["cells"], total["cells"]),
               counts["uw"], share(counts["uw"], total["uw"])]
        if split:
            for vt in VTS:
                row += [counts[vt + "_cells"], counts[vt + "_uw"]]
        rows.append(row)
    return rows


def corner_tables(corner, cells):
    total = tally(cells)
    tables = {}
    tables["vt"] = table_rows(corner, [(VT_NAMES[vt], {"cells": total[vt + "_cells"], "uw": total[vt + "_uw"]})
                                       for vt in VTS] + [("total", total)], total, False)

    main = [cell for cell in cells if cell["kind"] in MAIN_KINDS]
    kinds = grouped(main, lambda cell: MAIN_KINDS[cell["kind"]], MAIN_KINDS.values())
    kinds.append(("subtotal", tally(main)))
    kinds += grouped([cell for cell in cells if cell["kind"] in APART_KINDS],
                     lambda cell: APART_KINDS[cell["kind"]], APART_KINDS.values())
    kinds.append(("total", total))
    tables["kind"] = table_rows(corner, kinds, total, True)

    units = sorted(grouped(cells, lambda cell: cell["unit"], []), key=lambda item: -item[1]["uw"])
    tables["unit"] = table_rows(corner, units + [("total", total)], total, False)

    bins = grouped(cells, lambda cell: slack_bin(cell["slack"]), [name for name, _ in SLACK_BINS] + [NO_PATH])
    tables["slack"] = table_rows(corner, bins + [("total", total)], total, True)
    return total, tables


def write_tsv(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")


def simple_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        words = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(words).rstrip()

    return [title, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def rst_rows(rows, split):
    shown = []
    for row in rows:
        cells = [row[1], f"{row[2]:,}", f"{row[3]:.1f}%", f"{row[4]:.2f}", f"{row[5]:.1f}%"]
        if split:
            cells += [f"{row[6 + 2 * index]:,} / {row[7 + 2 * index]:.2f}" for index in range(len(VTS))]
        shown.append(cells)
    return shown


def report(args):
    corners = args.corners.split(",")
    if args.detail not in corners:
        raise ReportError(f"--detail {args.detail} is not among {args.corners}")
    results = {corner: read_corner(args.leakage, corner) for corner in corners}

    # Every corner lists the same cells; only the units of flat names may differ
    names = {corner: {cell["name"]: cell for cell in cells} for corner, (cells, _) in results.items()}
    reference = names[corners[0]]
    moved = {}
    for corner in corners[1:]:
        if names[corner].keys() != reference.keys():
            raise ReportError(f"{corner} lists other cells than {corners[0]}")
        moved[corner] = sum(1 for name, cell in names[corner].items() if cell["unit"] != reference[name]["unit"])

    os.makedirs(args.out, exist_ok=True)
    base = ["corner", "group", "cells", "cells_percent", "leakage_uw", "leakage_percent"]
    split = [f"{vt}_{what}" for vt in VTS for what in ("cells", "uw")]
    headers = {"vt": base, "kind": base + split, "unit": base, "slack": base + split}
    summary = []
    tables = {}
    for corner in corners:
        cells, check = results[corner]
        total, tables[corner] = corner_tables(corner, cells)
        summary.append([corner, check["checkpoint"], total["cells"], total["uw"], float(check["groups_uw"]),
                        float(check["difference_percent"])]
                       + [value for vt in VTS for value in (total[vt + "_cells"], total[vt + "_uw"])]
                       + [share(total["SL_cells"], total["cells"]), float(check["seconds"])])
    write_tsv(os.path.join(args.out, "leakage_corners.tsv"),
              ["corner", "checkpoint", "cells", "leakage_uw", "groups_uw", "difference_percent"] + split
              + ["slvt_share_percent", "seconds"], summary)
    for name, header in headers.items():
        write_tsv(os.path.join(args.out, f"leakage_{name}.tsv"), header,
                  [row for corner in corners for row in tables[corner][name]])

    # Text for the run record
    detail = dict(zip(corners, summary))[args.detail]
    lines = [f"Cell leakage of the {detail[1]} checkpoint by corner, from the timer's power report with its default",
             "switching activity. The memories are left out. The SLVT share counts every standard cell",
             "but the taps, fillers and decaps, as the SLVT share check of the final netlist counts them,",
             "so spares, ties, tree and port buffers are included.", ""]
    lines += simple_table("Cell leakage by corner (uW, with the cells of each Vt in parentheses):",
                          ["corner", "total", "RVT", "LVT", "SLVT", "SLVT share"],
                          [[row[0].upper(), f"{row[3]:.2f}"]
                           + [f"{row[7 + 2 * index]:.2f} ({row[6 + 2 * index]:,})" for index in range(len(VTS))]
                           + [f"{row[12]:.1f}% of {row[2]:,}"] for row in summary])
    header = ["cells", "% cells", "uW", "% uW"]
    vt_header = [f"{VT_NAMES[vt]} cells / uW" for vt in VTS]
    at = args.detail.upper()
    lines += simple_table(f"Leakage at {at} by Vt:", ["Vt"] + header, rst_rows(tables[args.detail]["vt"], False))
    lines += simple_table(f"Leakage at {at} by kind of cell:", ["kind"] + header + vt_header,
                          rst_rows(tables[args.detail]["kind"], True))
    lines += simple_table(f"Leakage at {at} by unit:", ["unit"] + header, rst_rows(tables[args.detail]["unit"], False))
    lines += simple_table(f"Leakage at {at} by the setup slack of each cell's worst path (ps):",
                          ["slack"] + header + vt_header, rst_rows(tables[args.detail]["slack"], True))
    if moved:
        lines += ["Cells with flat names take the unit of the end of their worst path, so their unit can change",
                  f"with the corner. Against {corners[0].upper()}, "
                  + " and ".join(f"{count} cells have another unit at {corner.upper()}" for corner, count in moved.items())
                  + ".", ""]
    with open(os.path.join(args.out, "leakage_report.rst"), "w") as out:
        out.write("\n".join(lines))

    for row in summary:
        print(f"{row[0]}: {row[3]:.2f} uW over {row[2]} cells ({row[5]:+.3f}% against the power groups), "
              f"SLVT {row[10]} cells, {row[12]:.1f}%")
    print(f"tables written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--leakage", default="build/flow/leakage_11_eco",
                        help="folder of one subfolder a corner, each with cells.tsv and check.tsv")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--detail", default="ss", help="corner whose tables go into the text")
    parser.add_argument("--out", help="folder for the tables, the leakage folder if not given")
    args = parser.parse_args()
    args.out = args.out or args.leakage
    try:
        return report(args)
    except (OSError, ReportError) as error:
        print(f"FAIL  leakage report: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
