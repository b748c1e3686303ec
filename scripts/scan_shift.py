#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate-level netlist of tsa."""

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
KIT_CELLS = "platforms/asap7/verilog/stdcell"
KIT_LIBERTY = "platforms/asap7/lib/NLDM"
LIBERTY_FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CHAINS = 8
EXTRA_SHIFTS = 64


class Fault(Exception):
    pass


def read_chain_report(path):
    chains = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["chain", "flops", "lockups"]:
            raise Fault(f"{path} does not start with the chain report header")
        for line in report:
            words = line.split()
            if words:
                chains[int(words[0])] = {"flops": int(words[1]), "lockups": int(words[2]),
                                         "last": words[4] if len(words) > 4 else ""}
    if sorted(chains) != list(range(CHAINS)):
        raise Fault(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bhd][0-9a-fA-FxzXZ_]+|[().,;{}]")
DECLARATIONS = {"input", "output", "inout", "wire", "assign"}


def net_names(tokens):
    """Nets of one port connection, bit by bit, as plain strings."""
    names = []
    for token in tokens:
        if token in "{},":
            continue
        if token.startswith("["):
            names[-1] += token
        else:
            names.append(token)
    return names


def read_netlist(path):
    """Instances as {name: (master, {pin: [nets]})} and the loads of every net."""
    with open(path) as netlist:
        tokens = TOKEN.findall(re.sub(r"(?m)^\s*//.*$", "", netlist.read()))
    instances = {}
    statement = []
    for token in tokens:
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement, []
        if words[0] in DECLARATIONS or words[0] in ("module", "endmodule"):
            continue
        if len(words) < 4 or words[2] != "(":
            raise Fault(f"{path}: cannot read the statement starting '{' '.join(words[:6])}'")
        pins = {}
        index = 3
        while words[index] == ".":
            pin = words[index + 1]
            depth, end = 0, index + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = net_names(words[index + 3:end])
            index = end + 1
            if words[index] == ",":
                index += 1
        instances[words[1]] = (words[0], pins)
    if not instances:
        raise Fault(f"{path} holds no instance")
    return instances


# Liberty

def parse_function(text):
    """A Liberty function as a callable of a {name: 0 or 1} dict."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return lambda values: int(any(term(values) for term in terms))

    def exclusive():
        left = product()
        while peek() == "^":
            take()
            right, first = product(), left
            left = lambda values, a=first, b=right: a(values) ^ b(values)
        return left

    def product():
        factors = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        return lambda values: int(all(factor(values) for factor in factors))

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            result = lambda values: 1 - inner(values)
        elif token == "(":
            result = either()
            if take() != ")":
                raise Fault(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            result = lambda values, constant=int(token): constant
        else:
            result = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            inner = result
            result = lambda values, inner=inner: 1 - inner(values)
        return result

    function = either()
    if peek() is not None:
        raise Fault(f"cannot read Liberty function '{text}'")
    return function


class Liberty:
    """Functions of the kit's cells, read at the typical corner as needed."""

    def __init__(self, flow_home):
        self.folder = os.path.join(flow_home, KIT_LIBERTY)
        self.texts = {}
        self.cells = {}

    def library_text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as library:
                self.texts[path] = library.read()
        return self.texts[path]

    def cell(self, master):
        if master in self.cells:
            return self.cells[master]
        vt = VT_NAMES.get(master.rsplit("_", 1)[-1])
        if vt is None:
            raise Fault(f"{master} is not a kit cell")
        for family in LIBERTY_FAMILIES:
            for name in sorted(os.listdir(self.folder)):
                if name.startswith(f"asap7sc7p5t_{family}_{vt}_TT_nldm"):
                    text = self.library_text(os.path.join(self.folder, name))
                    start = text.find(f"cell ({master})")
                    if start >= 0:
                        self.cells[master] = self.read_cell(text, start)
                        return self.cells[master]
        raise Fault(f"no Liberty cell {master} under {self.folder}")

    @staticmethod
    def read_cell(text, start):
        depth, position = 0, text.index("{", start)
        end = position
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        body = text[position:end]
        cell = {"outputs": {}, "state": None}
        for pin, block in re.findall(r"\bpin \((\w+)\) \{(.*?)\n    \}", body, re.DOTALL):
            function = re.search(r'function : "([^"]+)"', block)
            if "direction : output" in block and function:
                cell["outputs"][pin] = function.group(1)
        group = re.search(r"\b(ff|latch) \((\w+),(\w+)\) \{(.*?)\}", body, re.DOTALL)
        if group:
            kind, state, inverse, block = group.groups()
            key = "next_state" if kind == "ff" else "data_in"
            cell["state"] = (kind, state, inverse, re.search(key + r' : "([^"]+)"', block).group(1))
        return cell

    def transfer(self, master, scan_pin, output_pin):
        """0 if the output follows the scan input with scan_en high, 1 if it inverts."""
        cell = self.cell(master)
        if output_pin not in cell["outputs"]:
            raise Fault(f"{master} has no function on {output_pin}")
        output = parse_function(cell["outputs"][output_pin])
        responses = set()
        for data in (0, 1):
            for bit in (0, 1):
                values = {"D": data, "SE": 1, scan_pin: bit}
                if cell["state"]:
                    kind, state, inverse, function = cell["state"]
                    values[state] = parse_function(function)(values)
                    values[inverse] = 1 - values[state]
                responses.add((bit, output(values)))
        if len(responses) != 2 or len({out for _, out in responses}) != 2:
            raise Fault(f"{master} {output_pin} does not follow {scan_pin} in shift mode")
        return dict(responses)[1] ^ 1


# Chains in the netlist

def trace_chains(instances, liberty):
    """Flops, lockups and inversion of each chain from scan_in to scan_out, or
    the fault that stops the walk."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))

    def output_net(name, pin):
        nets = instances[name][1].get(pin)
        if not nets:
            raise Fault(f"{name} has nothing on {pin}")
        return nets[0]

    # The scan stages and the port that a net reaches through buffers and
    # inverters. Functional loads (D of a flop, any other gate) are left out.
    def next_stages(net, chain):
        found = []
        waiting = [(net, 0)]
        while waiting:
            net, inverted = waiting.pop()
            if net == f"scan_out[{chain}]":
                found.append((None, inverted))
            for name, pin in loads.get(net, []):
                master = instances[name][0]
                if (master.startswith("SDF") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                    found.append((name, inverted))
                elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                    waiting.append((output_net(name, "Y"), inverted ^ liberty.transfer(master, "A", "Y")))
        return found

    def walk(chain):
        flops, lockups, inverted = 0, 0, 0
        net, last, seen = f"scan_in[{chain}]", f"scan_in[{chain}]", set()
        while True:
            found = next_stages(net, chain)
            if len(found) != 1:
                where = ", ".join(name or f"scan_out[{chain}]" for name, _ in found) or "no scan stage"
                raise Fault(f"{last} reaches {where}")
            name, through = found[0]
            inverted ^= through
            if name is None:
                return {"flops": flops, "lockups": lockups, "inverted": inverted, "last": last}
            if name in seen:
                raise Fault(f"loops back to {name}")
            seen.add(name)
            master = instances[name][0]
            if master.startswith("SDF"):
                flops += 1
                scan_pin, output = "SI", "QN" if "QN" in instances[name][1] else "Q"
            else:
                lockups += 1
                scan_pin, output = "D", "Q"
            inverted ^= liberty.transfer(master, scan_pin, output)
            net, last = output_net(name, output), name

    chains = []
    for chain in range(CHAINS):
        try:
            chains.append(walk(chain))
        except Fault as fault:
            chains.append({"fault": str(fault)})
    return chains


# Simulation

def cell_library(instances, flow_home, own_cells, path):
    """The kit's models of the cells used, with LVT and SLVT named after RVT."""
    modules, primitives = {}, {}
    folder = os.path.join(flow_home, KIT_CELLS)
    for name in sorted(os.listdir(folder)):
        if not name.startswith("asap7sc7p5t_"):
            continue
        text = open(os.path.join(folder, name)).read()
        for block in re.findall(r"^module .*?^endmodule", text, re.DOTALL | re.MULTILINE):
            modules[re.match(r"module (\w+)", block).group(1)] = block
        for block in re.findall(r"^primitive .*?^endprimitive", text, re.DOTALL | re.MULTILINE):
            primitives[re.match(r"primitive (\w+)", block).group(1)] = block
    masters = sorted({master for master, _ in instances.values()})
    with open(path, "w") as library:
        library.write("`timescale 1ns/10ps\n\n")
        library.write("\n\n".join(primitives.values()) + "\n\n")
        for master in masters:
            if master in own_cells or not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
                continue
            rvt = re.sub(r"_(L|SL)$", "_R", master)
            if rvt not in modules:
                raise Fault(f"no simulation model of {master} in {folder}")
            library.write(re.sub(r"^module \w+", f"module {master}", modules[rvt]) + "\n\n")
    return masters


def simulator_command():
    command = os.environ.get("GATE_SIM", "")
    if not command and os.path.exists("tools/tools.mk"):
        command = subprocess.run(["make", "-s", "-f", "tools/tools.mk", "-f", "-", "print"],
                                 input="print:\n\t@echo $(GATE_SIM)\n", text=True,
                                 capture_output=True).stdout.strip()
    if not command:
        raise Fault("no gate-level simulator command (GATE_SIM) in the environment or tools/tools.mk")
    return shlex.split(command)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", default="build/flow")
    parser.add_argument("--netlist", help="default 12_final.v of the flow folder, else 5_stitch.v")
    parser.add_argument("--chains", help="default scan_chains.rpt of the flow folder")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()

    netlist = args.netlist
    if netlist is None:
        netlist = os.path.join(args.flow_dir, "12_final.v")
        if not os.path.exists(netlist):
            netlist = os.path.join(args.flow_dir, "5_stitch.v")
    chains = args.chains or os.path.join(args.flow_dir, "scan_chains.rpt")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    own_cells = {os.path.splitext(name)[0]: os.path.join("sim/cells", name)
                 for name in sorted(os.listdir("sim/cells"))}
    os.makedirs(args.work, exist_ok=True)
    try:
        command = simulator_command()
        reported = read_chain_report(chains)
        instances = read_netlist(netlist)
        traced = trace_chains(instances, Liberty(flow_home))
        masters = cell_library(instances, flow_home, own_cells, f"{args.work}/cells.v")
    except (Fault, OSError) as error:
        print(f"FAIL  scan shift: {error}")
        return 1
    print(f"{netlist}: {len(instances)} instances, chains of {chains}")
    if os.path.getmtime(netlist) < os.path.getmtime(chains):
        print(f"note: {netlist} is older than {chains}")

    # File list
    files = [f"{args.work}/cells.v"]
    for master in masters:
        if master in own_cells:
            files.append(own_cells[master])
        elif os.path.exists(f"sim/macros/{master}.sv"):
            files.append(f"sim/macros/{master}.sv")
    files += [netlist, "tb/scan_shift_tb.sv"]
    with open(f"{args.work}/files.f", "w") as file_list:
        file_list.write("\n".join(files) + "\n")

    # Shift
    longest = max(chain["flops"] for chain in reported.values())
    plusargs = [f"+shifts={longest + EXTRA_SHIFTS}", f"+seed={args.seed}"]
    for chain in range(CHAINS):
        plusargs += [f"+length{chain}={reported[chain]['flops']}",
                     f"+inverted{chain}={traced[chain].get('inverted', -1)}"]
    log = f"{args.work}/scan_shift.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command + ["scan_shift_tb", "-f", f"{args.work}/files.f"] + plusargs,
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            print(f"the simulator did not start: {error}")
            status = 127
    measured = {}
    for line in open(log):
        found = re.match(r"chain (\d+): out after (-?\d+) shifts, inverted (\d)", line)
        if found:
            measured[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))

    # One verdict a chain
    failures = 0
    for chain in range(CHAINS):
        report, trace = reported[chain], traced[chain]
        problems = []
        if "fault" in trace:
            problems.append(f"netlist: {trace['fault']}")
        elif trace["flops"] != report["flops"] or trace["lockups"] != report["lockups"]:
            problems.append(f"netlist has {trace['flops']} flops and {trace['lockups']} lockups")
        elif report["last"] and trace["last"].lstrip("\\") != report["last"].replace("\\", ""):
            problems.append(f"netlist ends on {trace['last']}")
        if chain not in measured:
            problems.append("no result from the simulation")
        else:
            shifts, inverted = measured[chain]
            if shifts < 0:
                problems.append("the pattern never came out")
            elif shifts != report["flops"]:
                problems.append(f"the pattern came out after {shifts} shifts")
            elif inverted != trace.get("inverted"):
                problems.append(f"the pattern came out {'inverted' if inverted else 'true'}")
        lockups = f"{report['lockups']} lockup" + ("" if report["lockups"] == 1 else "s")
        summary = f"chain {chain}: {report['flops']} flops, {lockups}"
        if "inverted" in trace:
            summary += ", inverting" if trace["inverted"] else ", non-inverting"
        if problems:
            failures += 1
            print(f"FAIL  {summary}: {'; '.join(problems)}")
        else:
            print(f"PASS  {summary}")
    if status != 0 and not failures:
        print(f"FAIL  the simulation exited {status}")
    print(f"{CHAINS - failures} of {CHAINS} chains pass, {time.time() - started:.0f} s, log in {log}")
    return 1 if failures or status != 0 else 0


if __name__ == "__main__":
    sys.exit(main())
