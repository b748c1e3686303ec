#!/usr/bin/env python3
"""Nets that an ECO wired differently from its start, and whether any clock
net is among them."""

import argparse
import sys

from drc_windows import def_parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF that the ECO started from")
    parser.add_argument("--final", required=True, help="routed DEF of the ECO")
    args = parser.parse_args()
    try:
        _, _, start = def_parts(args.start)
        _, _, final = def_parts(args.final)
    except (OSError, ValueError) as error:
        print(f"FAIL  clock wires: {error}")
        return 1
    clocks = [name for name, text in start.items() if "USE CLOCK" in text]
    if not clocks:
        print(f"FAIL  clock wires: no clock net in {args.start}")
        return 1
    changed = [name for name in start if name in final and start[name] != final[name]]
    moved = [name for name in clocks if start[name] != final.get(name)]
    print(f"nets wired otherwise {len(changed)}, new {len(set(final) - set(start))}, "
          f"gone {len(set(start) - set(final))}")
    if moved:
        print(f"FAIL  clock wires: {len(moved)} of {len(clocks)} clock nets changed, first {moved[0]}")
        return 1
    print(f"PASS  clock wires: all {len(clocks)} clock nets as in the start layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
