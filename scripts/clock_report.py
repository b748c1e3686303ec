#!/usr/bin/env python3
"""Clock insertion and skew of the routed layout at each corner."""

import argparse
import csv
import os
import sys

from listed import read_rows, verdict

INSERTION = (250.0, 350.0)
SKEW = 80.0


def read_latencies(path):
    sinks = {}
    with open(path) as table:
        for number, row in enumerate(csv.DictReader(table, delimiter="\t"), start=2):
            if None in row or None in row.values():
                raise ValueError(f"line {number} is incomplete")
            middle = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            sinks.setdefault(row["clock"], []).append(middle)
    return sinks


def write_insertion(path, figures, clocks, reports):
    """Insertion of the named clocks at each corner, as the chip sees it at the pins."""
    corners = list(dict.fromkeys(corner for corner, _ in figures))
    with open(path, "w") as out:
        out.write("Clock insertion of tsa, from each clock pin to the register clock pins\n")
        out.write(f"Written by scripts/clock_report.py from {reports}/CORNER/clock_latency.tsv\n")
        out.write("Each sink is the mean of its early and late arrival (5% OCV) at a rising-edge register\n"
                  "of the final layout before fill, in ps. The memories are not counted as sinks. The last\n"
                  "table gives how much later the clk_fab registers see an edge than the clk_smp registers\n"
                  "when both clocks are aligned at the pins (negative: earlier).\n\n")
        out.write(f"{'corner':6} {'clock':9} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}\n")
        for corner in corners:
            for clock in clocks:
                low, mean, high, count = figures[(corner, clock)]
                out.write(f"{corner:6} {clock:9} {count:6d} {low:7.1f} {mean:7.1f} {high:7.1f} {high - low:6.1f}\n")
        if len(clocks) == 2:
            out.write(f"\n{'corner':6} {clocks[1] + ' mean - ' + clocks[0] + ' mean':>28}\n")
            for corner in corners:
                gap = figures[(corner, clocks[1])][1] - figures[(corner, clocks[0])][1]
                out.write(f"{corner:6} {gap:28.1f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--insertion-clocks", nargs="+", default=["clk_smp", "clk_fab"])
    parser.add_argument("--skew-clocks", nargs="+", default=["clk_smp", "clk_fab", "clk_ring"])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", help="file for the insertion of the --insertion-clocks at each corner")
    args = parser.parse_args()

    misses = []
    figures = {}
    print(f"{'corner':6} {'clock':9} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}  (ps, "
          f"insertion {INSERTION[0]:.0f} to {INSERTION[1]:.0f}, skew {SKEW:.0f} at most)")
    for corner in args.corners:
        path = os.path.join(args.reports, corner, "clock_latency.tsv")
        try:
            sinks = read_latencies(path)
        except (OSError, KeyError, ValueError, TypeError) as error:
            print(f"FAIL  clock report could not read {path}: {error}")
            return 1
        for clock in dict.fromkeys(args.skew_clocks + args.insertion_clocks):
            times = sinks.get(clock)
            if not times:
                print(f"FAIL  no register of {clock} in {path}")
                return 1
            low, high, mean = min(times), max(times), sum(times) / len(times)
            skew = high - low
            figures[(corner, clock)] = (low, mean, high, len(times))
            print(f"{corner:6} {clock:9} {len(times):6d} {low:7.1f} {mean:7.1f} {high:7.1f} {skew:6.1f}")
            if clock in args.insertion_clocks and (low < INSERTION[0] or high > INSERTION[1]):
                misses.append((f"insertion/{clock}/{corner}", f"sinks at {low:.0f} to {high:.0f} ps"))
            if clock in args.skew_clocks and skew > SKEW:
                misses.append((f"skew/{clock}/{corner}", f"{skew:.0f} ps"))
    if args.out:
        write_insertion(args.out, figures, args.insertion_clocks, args.reports)
        print(f"wrote {args.out}")
    return verdict(read_rows(args.pending), misses)


if __name__ == "__main__":
    sys.exit(main())
