#!/usr/bin/env python3
"""Writes each speed grade's functional-mode SDC from the one source.

    python3 scripts/grade_sdc.py          write constraints/func_LEVEL.sdc
    python3 scripts/grade_sdc.py --check  fail if a written file differs

Each file is the periods of its level's limits, in ps, ahead of the text of
constraints/func_source.sdc, so the grades differ only in the periods and in
the bounds that the source derives from them.
"""
import argparse
import sys

from grades import CLOCKS, LEVELS, ROOT, SDC_VARIABLES, limits_periods

SOURCE = ROOT / "constraints" / "func_source.sdc"


def text(level):
    periods = limits_periods(level)
    lines = [
        f"# Functional mode of level {level}. Written by scripts/grade_sdc.py from",
        "# constraints/func_source.sdc and the level's limits: edit those, not this.",
        "# Times in ps, loads in fF.",
        "",
    ]
    for clock in CLOCKS:
        picoseconds = round(periods[clock] * 1000, 3)
        value = int(picoseconds) if picoseconds == int(picoseconds) else picoseconds
        lines.append(f"set {SDC_VARIABLES[clock]} {value}")
    lines.append("")
    body = SOURCE.read_text()
    body = body.split("\n", 2)[2] if body.startswith("# Functional mode.") else body
    return "\n".join(lines) + "\n" + body.lstrip("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare, do not write")
    args = parser.parse_args()
    status = 0
    for level in LEVELS:
        path = ROOT / "constraints" / f"func_{level}.sdc"
        wanted = text(level)
        if args.check:
            if not path.exists() or path.read_text() != wanted:
                print(f"FAIL  {path.relative_to(ROOT)} differs from what scripts/grade_sdc.py writes")
                status = 1
            else:
                print(f"PASS  {path.relative_to(ROOT)} is written from the source and {level}'s limits")
        else:
            path.write_text(wanted)
            print(f"wrote {path.relative_to(ROOT)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
