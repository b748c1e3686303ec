#!/usr/bin/env python3
"""Failing and near setup endpoints of a layout's stages, by class and unit."""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

CLASSES = ["inside_unit", "between_units", "memory", "port", "scan_in", "cg_enable",
           "smp_to_fab", "fab_to_smp", "ring_crossing"]


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(path):
    return {row["figure"]: row["value"] for row in read_rows(path)}


def unit(row):
    # Output ports count with the launching unit
    return row["start_unit"] if row["end_unit"] == "port" else row["end_unit"]


def cells_short(cells):
    out = []
    for cell in cells.split(",") if cells else []:
        if out and out[-1][0] == cell:
            out[-1][1] += 1
        else:
            out.append([cell, 1])
    return " ".join(cell if count == 1 else f"{cell}*{count}" for cell, count in out)


def group_table(rows, key, order=None):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    names = [name for name in (order or []) if name in groups]
    names += sorted((name for name in groups if name not in names),
                    key=lambda name: sum(float(r["slack_ps"]) for r in groups[name]))
    lines = []
    for name in names:
        members = groups[name]
        slacks = [float(r["slack_ps"]) for r in members]
        failing = [slack for slack in slacks if slack < 0]
        depths = [int(r["depth"]) for r in members]
        counts = [list(map(int, re.findall(r"\d+", r["vt"]))) for r in members]
        slvt = sum(c[2] for c in counts) / max(1, sum(sum(c) for c in counts))
        wires = [float(r["wire_ps"]) for r in members]
        delays = [float(r["cell_ps"]) + float(r["wire_ps"]) for r in members]
        lines.append(f"  {name:<36} {len(members):>7} {len(failing):>7} {sum(failing):>11.1f} {min(slacks):>8.1f}"
                     f" {statistics.median(depths):>6.0f} {max(depths):>5} {slvt:>6.0%}"
                     f" {statistics.mean(delays):>7.0f} {statistics.mean(wires):>6.1f}")
    return lines


def stage_report(name, table_file, rows, summary, worst_count):
    lines = [f"== {name}"]
    listed = int(summary["listed_endpoints"])
    area = float(summary["standard_cell_area_um2"])
    hold = float(summary["hold_buffer_area_um2"])
    lines.append(f"worst slack {float(summary['worst_slack_ps']):.1f} ps, TNS {float(summary['tns_ps']):.1f} ps, "
                 f"{summary['failing_endpoints']} failing endpoints (SS, func); "
                 f"{listed} endpoints with slack up to {summary['slack_max_ps']} ps listed below")
    lines.append(f"cells {summary['cells']}: RVT {summary['cells_rvt']}, LVT {summary['cells_lvt']}, "
                 f"SLVT {summary['cells_slvt']} ({summary['slvt_share_pct']}%); standard-cell area "
                 f"{area:.1f} um2; hold buffers {summary['hold_buffers']}, {hold:.1f} um2 "
                 f"({100 * hold / area:.1f}%)")
    if len(rows) != listed:
        lines.append(f"MISMATCH: {len(rows)} rows against {listed} listed endpoints")
    header = (f"  {'':<36} {'ends':>7} {'failing':>7} {'TNS_ps':>11} {'worst':>8} {'depth':>6} {'max':>5} {'SLVT':>6}"
              f" {'data':>7} {'wire':>6}")
    lines += ["", "by class (depth: median cells after the launching one; SLVT: share of the paths' cells;",
              "data, wire: mean delay of the data path after the launching register, and of its wires, ps)", header]
    lines += group_table(rows, lambda row: row["class"], CLASSES)
    lines += ["", "by unit (capturing unit; output ports by the launching unit)", header]
    lines += group_table(rows, unit)

    by_unit_class = collections.defaultdict(collections.Counter)
    for row in rows:
        by_unit_class[unit(row)][row["class"]] += 1
    present = [name for name in CLASSES if any(name in counts for counts in by_unit_class.values())]
    lines += ["", "ends by unit and class", "  " + " " * 36 + "".join(f"{c[:13]:>14}" for c in present)]
    for unit_name in sorted(by_unit_class, key=lambda n: -sum(by_unit_class[n].values())):
        lines.append(f"  {unit_name:<36}" + "".join(f"{by_unit_class[unit_name][c]:>14}" for c in present))

    for cls, label in (("between_units", "unit pairs"), ("memory", "memory pins"),
                       ("port", "ports"), ("cg_enable", "clock-gate pins"),
                       ("smp_to_fab", "crossings"), ("fab_to_smp", "crossings"),
                       ("ring_crossing", "crossings")):
        members = [row for row in rows if row["class"] == cls]
        if not members:
            continue
        details = collections.defaultdict(list)
        for row in members:
            detail = row["detail"]
            if cls == "port":
                detail = detail.split("[")[0]
            details[detail].append(float(row["slack_ps"]))
        lines += ["", f"{cls}: {label}, ends, sum of slack, worst slack"]
        for detail in sorted(details, key=lambda d: sum(details[d]))[:12]:
            slacks = details[detail]
            lines.append(f"  {detail:<70} {len(slacks):>6} {sum(slacks):>10.1f} {min(slacks):>8.1f}")

    kinds_file = os.path.join(os.path.dirname(table_file), f"{name}_kinds.tsv")
    if os.path.exists(kinds_file):
        lines += ["", "worst path of each kind, whatever its slack (scan inputs passed over but in 'all')",
                  f"  {'kind':<15} {'class':<14} {'slack':>7} {'depth':>5} {'vt':<13} start -> endpoint"]
        for row in read_rows(kinds_file):
            if row["class"] == "none":
                lines.append(f"  {row['kind']:<15} none")
                continue
            lines.append(f"  {row['kind']:<15} {row['class']:<14} {float(row['slack_ps']):>7.1f} {row['depth']:>5} "
                         f"{row['vt']:<13} {row['start']} -> {row['endpoint']}")

    followed_file = os.path.join(os.path.dirname(table_file), f"{name}_followed.tsv")
    if os.path.exists(followed_file):
        followed = [row for row in read_rows(followed_file) if row["slack_ps"] != "none"]
        lines += ["", "the endpoints that failed after the tree, here (by their class there)",
                  f"  {'class':<16} {'ends':>5} {'worst before':>12} {'worst now':>10} {'mean gain':>10} "
                  f"{'depth':>6} {'SLVT share of their cells':>26}"]
        for cls in CLASSES:
            members = [row for row in followed if row["class"] == cls]
            if not members:
                continue
            gains = [float(r["slack_ps"]) - float(r["slack_before_ps"]) for r in members]
            counts = [list(map(int, re.findall(r"\d+", r["vt"]))) for r in members]
            slvt = sum(c[2] for c in counts) / max(1, sum(sum(c) for c in counts))
            lines.append(f"  {cls:<16} {len(members):>5} {min(float(r['slack_before_ps']) for r in members):>12.1f} "
                         f"{min(float(r['slack_ps']) for r in members):>10.1f} {statistics.mean(gains):>10.1f} "
                         f"{statistics.median(int(r['depth']) for r in members):>6.0f} {slvt:>26.0%}")

    flops_file = os.path.join(os.path.dirname(table_file), f"{name}_flops.tsv")
    flops = read_rows(flops_file) if os.path.exists(flops_file) else []
    if flops:
        lines += ["", "the worst path of each class with its registers in SLVT (setup here, worst hold over the scenes)",
                  f"  {'class':<16} {'setup':>7} {'after':>7} {'hold':>7} {'after':>7}  swapped, endpoint"]
        for row in flops:
            lines.append(f"  {row['class']:<16} {row['setup_before_ps']:>7} {row['setup_after_ps']:>7} "
                         f"{row['hold_before_ps']:>7} {row['hold_after_ps']:>7}  {row['swapped']}, {row['endpoint']}")

    lines += ["", f"worst {worst_count} paths of each class"]
    for cls in CLASSES:
        members = sorted((row for row in rows if row["class"] == cls), key=lambda r: float(r["slack_ps"]))
        for row in members[:worst_count]:
            lines.append(f"  {cls} {float(row['slack_ps']):.1f} ps, depth {row['depth']} "
                         f"({row['buffers']} buffers or inverters, {row['vt']}): {row['start']} -> {row['endpoint']}")
            lines.append(f"      {cells_short(row['cells'])}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the stages' tables (FLOW_DIR/paths)")
    parser.add_argument("--stages", nargs="+", required=True, help="tables: STAGE or STAGE_within_N")
    parser.add_argument("--worst", type=int, default=3, help="paths of each class to list")
    args = parser.parse_args()

    lines = ["table                       worst_ps       TNS_ps  failing   listed  SLVT_%  hold_um2"]
    reports = []
    for stage in args.stages:
        table = os.path.join(args.dir, f"{stage}.tsv")
        summary_file = os.path.join(args.dir, f"{stage}_summary.tsv")
        if not (os.path.exists(table) and os.path.exists(summary_file)):
            print(f"no tables of {stage} in {args.dir}", file=sys.stderr)
            return 1
        rows = read_rows(table)
        summary = read_summary(summary_file)
        lines.append(f"{stage:<26} {float(summary['worst_slack_ps']):>9.1f} {float(summary['tns_ps']):>12.1f} "
                     f"{int(summary['failing_endpoints']):>8} {int(summary['listed_endpoints']):>8} "
                     f"{float(summary['slvt_share_pct']):>7.1f} {float(summary['hold_buffer_area_um2']):>9.1f}")
        reports += [""] + stage_report(stage, table, rows, summary, args.worst)
    print("\n".join(lines + reports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
