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
        for row in csv.DictReader(table, delimiter="\t"):
            middle = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            sinks.setdefault(row["clock"], []).append(middle)
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--insertion-clocks", nargs="+", default=["clk_smp", "clk_fab"])
    parser.add_argument("--skew-clocks", nargs="+", default=["clk_smp", "clk_fab", "clk_ring"])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    misses = []
    print(f"{'corner':6} {'clock':9} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}  (ps, "
          f"insertion {INSERTION[0]:.0f} to {INSERTION[1]:.0f}, skew {SKEW:.0f} at most)")
    for corner in args.corners:
        path = os.path.join(args.reports, corner, "clock_latency.tsv")
        try:
            sinks = read_latencies(path)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  clock report could not read {path}: {error}")
            return 1
        for clock in dict.fromkeys(args.skew_clocks + args.insertion_clocks):
            times = sinks.get(clock)
            if not times:
                print(f"FAIL  no register of {clock} in {path}")
                return 1
            low, high, mean = min(times), max(times), sum(times) / len(times)
            skew = high - low
            print(f"{corner:6} {clock:9} {len(times):6d} {low:7.1f} {mean:7.1f} {high:7.1f} {skew:6.1f}")
            if clock in args.insertion_clocks and (low < INSERTION[0] or high > INSERTION[1]):
                misses.append((f"insertion/{clock}/{corner}", f"sinks at {low:.0f} to {high:.0f} ps"))
            if clock in args.skew_clocks and skew > SKEW:
                misses.append((f"skew/{clock}/{corner}", f"{skew:.0f} ps"))
    return verdict(read_rows(args.pending), misses)


if __name__ == "__main__":
    sys.exit(main())
