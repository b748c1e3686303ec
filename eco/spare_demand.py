#!/usr/bin/env python3
"""Spare cells that a change of release 1.2's size needs, from island-cell netlists."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

import cones

BASE_COMMIT = "1635505"
CHANGED_COMMIT = "ca85a5d"
RELEASES = {
    "release_1_1": (BASE_COMMIT, None),
    "release_1_2": (CHANGED_COMMIT, "eco/rtl.patch"),
}

# Registers that release 1.2 changed, as the proof sweep of run 12 found them
CHANGED_REGISTERS = [f"u_config_sync.answer_data[{bit}]" for bit in (0, 1, 16, 17)] + \
    [f"u_hop_tracker.settle_time[{bit}]" for bit in range(16)]


def platform_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    cells = [folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    macros = [folder / f"{macro}.lef" for macro in
              ("fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")]
    return [str(path) for path in cells + macros]


def git(*words, **options):
    return subprocess.run(["git", *words], check=True, capture_output=True, **options).stdout


# Release sources
def sources(args):
    work = Path(args.work)
    for name, (commit, patch) in RELEASES.items():
        folder = work / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        archive = git("archive", commit, "rtl", "constraints", "design.json")
        subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)
        if patch:
            text = git("show", f"{commit}:{patch}")
            result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                     "-d", str(folder)], input=text, capture_output=True)
            if result.returncode != 0:
                sys.exit(f"spare_demand.py: {patch} of {commit} does not apply:\n"
                         + result.stdout.decode() + result.stderr.decode())
        design = json.load(open(folder / "design.json"))
        files = [str(folder / path) for path in design["files"]]
        (folder / "files.txt").write_text("\n".join(files) + "\n")
        print(f"spare_demand.py: {folder} from {commit}" + (f" with {patch}" if patch else ""))


# Cones of the changed registers
def demand(args):
    work = Path(args.work)
    cones.load_lefs(args.lef or platform_lefs())
    base = cones.Netlist(str(work / "release_1_1/synth/tsa.v"))
    changed = cones.Netlist(str(work / "release_1_2/synth/tsa.v"))
    base_hash = cones.Hasher(base)
    changed_hash = cones.Hasher(changed)
    carried = cones.nets_by_hash(base_hash)
    translate = cones.Translator(changed_hash, base_hash)

    changed_ends = cones.endpoints(changed)
    base_ends = cones.endpoints(base)
    for register in CHANGED_REGISTERS:
        if (register, "D") not in changed_ends or (register, "D") not in base_ends:
            sys.exit(f"spare_demand.py: {register} is not a register of both netlists")

    # Copied gates and the changed registers that each one feeds
    loads = {}

    def walk(net, register):
        net = changed.resolve(net)
        node = translate(changed_hash.of(net))
        if node is not None and carried.get(node):
            return
        cell, _ = changed.driver.get(net, ("", ""))
        master = changed.cells[cell][0] if cell else ""
        if not cell or cones.is_macro(master) or cones.SEQUENTIAL.match(master):
            sys.exit(f"spare_demand.py: {net} is driven by {cell or 'a port'}, which release 1.1 lacks")
        if register in loads.setdefault(cell, set()):
            return
        loads[cell].add(register)
        for pin, value in sorted(changed.cells[cell][1].items()):
            if cones.lef_pins[master].get(pin) == "INPUT" and value is not None:
                walk(value, register)

    for register in CHANGED_REGISTERS:
        walk(changed_ends[(register, "D")], register)

    order = {register: index for index, register in enumerate(CHANGED_REGISTERS)}
    gates = [{"gate": cell, "cell": changed.cells[cell][0],
              "loads": sorted(registers, key=order.get)} for cell, registers in loads.items()]
    gates.sort(key=lambda gate: (gate["cell"], gate["gate"]))
    counts = Counter(gate["cell"] for gate in gates)

    # The sweep of the island-cell netlists, where one was run
    sweep = None
    if args.sweep:
        found = sorted(name for name, _ in cones.changed_registers(args.sweep, changed_ends))
        sweep = {"report": args.sweep, "registers": len(found),
                 "not_in_run_12": [name for name in found if name not in order],
                 "missed": [name for name in CHANGED_REGISTERS if name not in found]}
        agrees = not sweep["not_in_run_12"] and not sweep["missed"]
        print(f"spare_demand.py: the sweep of the island-cell netlists finds {len(found)} changed registers, "
              + ("as run 12 did" if agrees else "other than run 12's: "
                 f"{len(sweep['not_in_run_12'])} more, {len(sweep['missed'])} missed"))

    command = "python3 eco/spare_demand.py " + " ".join(sys.argv[1:])
    result = {
        "generated_by": command,
        "note": "Generated file, not to be edited. Its netlists were synthesised with the islands' cells "
                f"alone (tools/synth_spares.tcl) from release 1.1 (commit {BASE_COMMIT}) and release 1.2 "
                f"(commit {CHANGED_COMMIT} with its eco/rtl.patch), as the sources step of "
                "eco/spare_demand.py extracts them.",
        "base_commit": BASE_COMMIT,
        "changed_commit": CHANGED_COMMIT,
        "registers": CHANGED_REGISTERS,
        "gate_count": len(gates),
        "counts": dict(sorted(counts.items())),
    }
    if sweep:
        result["sweep"] = sweep

    # Gates last, one a line
    listed = ",\n".join("    " + json.dumps(gate) for gate in gates)
    text = json.dumps(result, indent=2)[:-2] + ',\n  "gates": [\n' + listed + "\n  ]\n}\n"
    with open(args.out, "w") as stream:
        stream.write(text)

    print(f"spare_demand.py: {len(gates)} gates for {len(CHANGED_REGISTERS)} registers, {args.out}")
    for cell, count in sorted(counts.items()):
        print(f"  {cell:24} {count:4}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("sources", help="both releases' RTL, from git, under the work folder")
    step.add_argument("--work", required=True)
    step.set_defaults(run=sources)
    step = commands.add_parser("demand", help="gates of the changed cones, by type, with their loads")
    step.add_argument("--work", required=True)
    step.add_argument("--lef", action="append", default=[],
                      help="cell and macro LEF files; default: the ASAP7 platform's that the flow reads")
    step.add_argument("--sweep", help="the checker's sweep of the two island-cell netlists")
    step.add_argument("--out", required=True)
    step.set_defaults(run=demand)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
