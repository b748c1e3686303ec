#!/usr/bin/env python3
"""Each speed grade's design configuration, SDC and limits give the same periods.

    python3 scripts/grade_check.py                       both levels
    python3 scripts/grade_check.py --level tsa1333 --design FILE

The sign-off command takes the bench's clock from the design configuration
and does not compare that configuration's periods with the limits', so this
check does: for each level, every functional clock's period_ns and target_ns
in the design configuration, and the period that the level's functional SDC
sets, must equal the period in the level's limits. It also checks that the
SDC is the one scripts/grade_sdc.py writes for that level. Any difference,
a missing clock or an SDC line it cannot read fails.
"""
import argparse
import re
import sys

from grades import CLOCKS, LEVELS, ROOT, SDC_VARIABLES, design_file, design_periods, func_sdc, limits_periods


def check(level, design):
    failures = []
    limits = limits_periods(level)
    designed = design_periods(design)
    for clock in CLOCKS:
        if clock not in designed:
            failures.append(f"{design.name} has no clock {clock}")
            continue
        period, target = designed[clock]
        if abs(period - limits[clock]) > 1e-9 or abs(target - limits[clock]) > 1e-9:
            failures.append(f"{design.name}: {clock} period {period} ns, target {target} ns, against {limits[clock]} ns in the limits")
    sdc_files = func_sdc(level)
    expected = ROOT / "constraints" / f"func_{level}.sdc"
    if sdc_files != [expected]:
        failures.append(f"signoff/{level}.toml reads {[str(p.relative_to(ROOT)) for p in sdc_files]} in func mode, not {expected.relative_to(ROOT)}")
    else:
        text = expected.read_text()
        for clock in CLOCKS:
            variable = SDC_VARIABLES[clock]
            found = re.findall(rf"^set {variable} (\S+)$", text, re.M)
            if len(found) != 1:
                failures.append(f"{expected.name}: {len(found)} lines set {variable}")
                continue
            try:
                picoseconds = float(found[0])
            except ValueError:
                failures.append(f"{expected.name}: {variable} is '{found[0]}', not a number")
                continue
            if abs(picoseconds - limits[clock] * 1000) > 1e-6:
                failures.append(f"{expected.name}: {variable} {picoseconds} ps against {limits[clock] * 1000:g} ps in the limits")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--design", help="a design configuration in place of the level's own (one level only)")
    args = parser.parse_args()
    levels = args.level or list(LEVELS)
    if args.design and len(levels) != 1:
        parser.error("--design needs one --level")
    status = 0
    for level in levels:
        design = ROOT / args.design if args.design else design_file(level)
        failures = check(level, design)
        for failure in failures:
            print(f"FAIL  {level}: {failure}")
        if failures:
            status = 1
        else:
            periods = limits_periods(level)
            listed = ", ".join(f"{clock} {periods[clock]:g} ns" for clock in CLOCKS)
            print(f"PASS  {level}: {design.relative_to(ROOT)}, constraints/func_{level}.sdc and the limits give {listed}")
    return status


if __name__ == "__main__":
    sys.exit(main())
