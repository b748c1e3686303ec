#!/usr/bin/env python3
"""Release 2.1's leakage and SLVT targets at tsa1333's constraints."""

import argparse
import sys

from listed import read_rows, verdict
from slvt_share import count_cells

LEAKAGE_BOUND_UW = 560.0
SLVT_BOUND = 0.167


def read_summary(path):
    values = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) == 2:
            values[words[0]] = words[1]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", default="build/flow/reports/ss/summary.tsv")
    parser.add_argument("--netlist", default="build/flow/12_final.v")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        leakage = float(read_summary(args.summary)["leakage_cells_uw"])
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  no cell leakage in {args.summary}: {error!r}")
        return 1
    counts = count_cells(args.netlist)
    if counts is None:
        return 1
    total = sum(counts.values())
    share = counts["SL"] / total
    print(f"cell leakage at SS {leakage:.1f} uW against {LEAKAGE_BOUND_UW:.0f} uW; "
          f"SLVT {counts['SL']} of {total} cells, {share:.1%} against {SLVT_BOUND:.1%}")

    misses = []
    if leakage > LEAKAGE_BOUND_UW:
        misses.append(("leakage_target", f"{leakage:.1f} uW at SS"))
    if share > SLVT_BOUND:
        misses.append(("slvt_target", f"{share:.1%} of {total} cells"))
    return verdict(read_rows(args.pending), misses)


if __name__ == "__main__":
    sys.exit(main())
