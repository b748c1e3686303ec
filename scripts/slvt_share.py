#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import re
import sys

from listed import read_rows, verdict

LIMIT = 0.35
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")


def count_cells(netlist):
    """Standard cells by Vt, or None with the failure printed."""
    try:
        text = open(netlist).read()
    except OSError as error:
        print(f"FAIL  could not read {netlist}: {error}")
        return None
    counts = {"R": 0, "L": 0, "SL": 0}
    for cell, flavour in CELL.findall(text):
        if not cell.startswith(LEFT_OUT):
            counts[flavour] += 1
    if sum(counts.values()) == 0:
        print(f"FAIL  no ASAP7 cell found in {netlist}")
        return None
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/12_final.v")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    counts = count_cells(args.netlist)
    if counts is None:
        return 1
    total = sum(counts.values())
    share = counts["SL"] / total
    print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; "
          f"SLVT share {share:.1%} against {LIMIT:.0%}")
    misses = [("slvt_share", f"{share:.1%} of {total} cells")] if share > LIMIT else []
    return verdict(read_rows(args.pending), misses)


if __name__ == "__main__":
    sys.exit(main())
