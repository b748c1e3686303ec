#!/usr/bin/env python3
"""Hand-off SDCs read back in a plain timer session, against sign-off's slack."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
MARK = "== libraries read"
SIDES = ["setup", "hold", "output_setup", "output_hold"]
# The reference pins lie a few ps off the mean that sign-off counts from at
# each corner, so port paths may move by that much.
TOLERANCE_PS = 5.0


class Fault(Exception):
    pass


def read_back(timer, name, settings, work):
    """Figures and warnings of one session, with settings as CHECK_* variables."""
    log = os.path.join(work, f"{name}.log")
    environment = dict(os.environ, CHECK_WORK=os.path.join(work, name), **settings)
    with open(log, "w") as output:
        status = subprocess.run(timer + ["scripts/sdc_readback.tcl"], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    libraries, _, after = text.partition(MARK)
    warnings = [line.strip() for line in after.splitlines() if re.match(r"\s*\[?(Warning|Error|WARNING|ERROR)\b", line)]
    if status or not after:
        last = [line.strip() for line in text.splitlines() if line.strip()][-1:]
        raise Fault(f"{name}: the timer stopped (exit {status}), {' '.join(warnings[:2] or last)} (see {log})")
    figures = {}
    for line in after.splitlines():
        words = line.split("\t")
        if words[0] == "figure" and len(words) == 5:
            figures[words[1]] = (float(words[2]), words[3], words[4])
    if set(figures) != set(SIDES):
        raise Fault(f"{name}: no slack figures in {log}")
    return {"figures": figures, "warnings": warnings,
            "library_warnings": len(re.findall(r"^Warning", libraries, re.MULTILINE))}


def signoff_slacks(report):
    """{(side, mode, corner): ps} of sign-off's slack items, such as output_hold/func/FF."""
    slacks = {}
    for check in report.get("checks", {}).values():
        for item in check.get("items", []):
            words = item.get("name", "").split("/")
            number = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", item.get("text", ""))
            if len(words) == 3 and words[0] in SIDES and number:
                slacks[(words[0], words[1], words[2].lower())] = float(number.group(1)) * 1000
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--netlist", help="default tsa.v of the views")
    parser.add_argument("--signoff", default="build/signoff/slack", help="output folder of a sign-off slack run")
    parser.add_argument("--layout", default="build/flow/12_final.def", help="what sign-off timed")
    parser.add_argument("--grade", default="tsa1333", help="the level whose func-mode SDC is read back")
    parser.add_argument("--work", default="build/sdc_check")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--timer", default=os.environ.get("STA", "sta -no_splash -exit"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    netlist = args.netlist or os.path.join(args.views, "tsa.v")
    report = os.path.join(args.signoff, "report.json")

    # Two sessions a mode and corner. The hand-off one has only what the chip
    # gets. The other reads sign-off's parasitics and opens the clock gates as
    # sign-off does, so that what is left between it and sign-off is the SDC.
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            sdc = os.path.join(args.views, args.grade if mode == "func" else "", f"tsa_{mode}.sdc")
            common = {"CHECK_CORNER": corner, "CHECK_SDC": sdc, "CHECK_NETLIST": netlist}
            sessions[(mode, corner, "handoff")] = dict(common, CHECK_SPEF=os.path.join(args.views, f"tsa_{corner}.spef"))
            sessions[(mode, corner, "signoff")] = dict(common, CHECK_OPEN_GATES="1", CHECK_SPEF=os.path.join(
                args.signoff, "parasitics", f"{corner.upper()}.spef"))
    try:
        inputs = {netlist, args.layout, report} | {settings[key] for settings in sessions.values()
                                                   for key in ("CHECK_SDC", "CHECK_SPEF")}
        for path in sorted(inputs):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Fault(f"no {path}")
            if os.path.getmtime(path) < os.path.getmtime(args.layout):
                raise Fault(f"{path} is older than {args.layout}")
        signoff = signoff_slacks(json.load(open(report)))
    except (Fault, OSError, ValueError) as error:
        print(f"FAIL  SDC check: {error}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    timer = args.timer.split()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {key: pool.submit(read_back, timer, "_".join(key), settings, args.work)
                for key, settings in sessions.items()}

    failures = 0
    results = {}
    for key, future in runs.items():
        try:
            results[key] = future.result()
        except Fault as fault:
            print(f"FAIL  {fault}")
            failures += 1
            continue
        for line in results[key]["warnings"]:
            print(f"FAIL  {'_'.join(key)}: {line}")
            failures += 1

    lines = [f"{'mode':6} {'corner':6} {'check':12} {'hand-off':>9} {'diff':>6} {'same RC':>9} {'diff':>6} "
             f"{'sign-off':>9}  worst path (hand-off)"]
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner, "handoff") not in results or (mode, corner, "signoff") not in results:
                continue
            for side in SIDES:
                if (side, mode, corner) not in signoff:
                    print(f"FAIL  {report} has no {side}/{mode}/{corner.upper()}")
                    failures += 1
                    continue
                reference = signoff[(side, mode, corner)]
                handoff, start, end = results[(mode, corner, "handoff")]["figures"][side]
                same, _, _ = results[(mode, corner, "signoff")]["figures"][side]
                lines.append(f"{mode:6} {corner.upper():6} {side:12} {handoff:9.1f} {handoff - reference:6.1f} "
                             f"{same:9.1f} {same - reference:6.1f} {reference:9.1f}  {start} -> {end}")
                if abs(same - reference) > TOLERANCE_PS:
                    print(f"FAIL  {side} {mode} at {corner.upper()}: {same:.1f} ps read back on sign-off's "
                          f"parasitics, {reference:.1f} ps in sign-off")
                    failures += 1
    table = "\n".join(lines)
    print(table)
    with open(os.path.join(args.work, "comparison.rpt"), "w") as out:
        out.write(f"Hand-off SDCs of {args.views} read back at each corner against {report}, slack in ps.\n"
                  "hand-off: the views' SPEF and the kit's Liberty as they are. same RC: sign-off's SPEF,\n"
                  "with the clock gates' SE condition dropped as sign-off drops it.\n\n")
        out.write(table + "\n")

    counts = sorted({result["library_warnings"] for result in results.values()})
    print(f"{len(runs)} sessions in {time.time() - started:.0f} s")
    if counts:
        print(f"Reading the kit's Liberty gave {' or '.join(map(str, counts))} warnings before the netlist was read.")
    if failures:
        print(f"FAIL  SDC check: {failures} faults")
        return 1
    print(f"PASS  SDC check: every session read without warning, and on sign-off's parasitics every figure "
          f"lies within {TOLERANCE_PS:.0f} ps of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
