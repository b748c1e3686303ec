#!/usr/bin/env python3
"""Func-mode setup ends near the clock in sign-off's timing at SS."""

import argparse
import sys

from setup_compare import InputError, read_signoff

BANDS_PS = (5, 10, 20)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", metavar="LABEL=STA_TSV",
                        help="a label and sign-off's timing/func/SS/sta.tsv")
    args = parser.parse_args()

    print("run".ljust(24) + "ends".rjust(8) + "worst ps".rjust(10)
          + "".join(f"within {band}".rjust(11) for band in BANDS_PS))
    for table in args.tables:
        label, _, path = table.partition("=")
        if not path:
            print(f"FAIL  {table}: give LABEL=PATH")
            return 1
        try:
            rows = read_signoff(path)
        except InputError as error:
            print(f"FAIL  {error}")
            return 1
        slacks = [row["slack_ps"] for row in rows.values()]
        counts = [sum(1 for slack in slacks if slack < band) for band in BANDS_PS]
        print(label.ljust(24) + f"{len(slacks):8d}{min(slacks):10.1f}"
              + "".join(f"{count:11d}" for count in counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
