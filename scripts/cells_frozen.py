#!/usr/bin/env python3
"""Cells of a layout against those of its start: added, removed, moved or resized."""

import argparse
import re
import sys


def components(path):
    text = open(path).read()
    try:
        section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    except ValueError:
        raise SystemExit(f"FAIL  {path} has no COMPONENTS section")
    cells = {}
    for statement in section.split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"FAIL  unread component statement in {path}: {' '.join(words)[:100]}")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[1]] = (words[2], placed.groups() if placed else None)
    header = re.search(r"COMPONENTS (\d+) ;", text)
    if not header or int(header.group(1)) != len(cells):
        raise SystemExit(f"FAIL  {path}: {len(cells)} components read, the header says "
                         f"{header.group(1) if header else 'nothing'}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()
    start = components(args.start)
    final = components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    print(f"{len(final)} cells against {len(start)}: {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} moved, {len(resized)} resized")
    status = 0
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            print(f"FAIL  {len(names)} cells {label}, such as {names[0].replace(chr(92), '')}")
            status = 1
    if not status:
        print("PASS  every cell of the start in its place, with its master, and no other")
    return status


if __name__ == "__main__":
    sys.exit(main())
