#!/usr/bin/env python3
"""Worst port-register offset from the mean clock arrival, by grade, corner and clock.

Reads the clock check of each grade's sign-off report. The window is the
grade's own (5% of the period on ASAP7), and tsa1333's binds the one tree.
"""
import argparse
import json
import re
import sys

ITEM = re.compile(r"port_skew/(\w+)/(\w+)/(\w+)$")
TEXT = re.compile(r"([0-9.e-]+) ns \(at most ([0-9.e-]+)\), (\S+) at ([0-9.e-]+), mean ([0-9.e-]+); (\d+) of (\d+) port registers over")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="LEVEL=build/signoff/LEVEL/report.json")
    args = parser.parse_args()
    print(f"{'grade':8} {'mode':6} {'corner':6} {'clock':9} {'offset_ps':>9} {'window_ps':>9} {'over':>9}  register")
    status = 0
    for entry in args.reports:
        level, _, path = entry.partition("=")
        try:
            items = json.load(open(path))["checks"]["clocks"]["items"]
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {level}: cannot read the clock check of {path}: {error}")
            return 1
        found = 0
        for item in items:
            name = ITEM.match(item["name"])
            if not name:
                continue
            text = TEXT.match(item["text"])
            if not text:
                print(f"FAIL  {level}: unparsed item {item['name']}: {item['text']}")
                return 1
            mode, corner, clock = name.groups()
            offset, window, register, _, _, over, count = text.groups()
            found += 1
            print(f"{level:8} {mode:6} {corner:6} {clock:9} {float(offset) * 1000:9.1f} {float(window) * 1000:9.1f} "
                  f"{over + '/' + count:>9}  {register}")
            if item["status"] != "pass":
                status = 1
        if not found:
            print(f"FAIL  {level}: no port register item in {path}")
            return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
