#!/usr/bin/env python3
"""A metal-only change on the spare islands: binding, mapping and the edits.

bind: eco/change.json names each input of the change's module by a register
of the routed database or by a register's next-state net, and each output by
the next-state net that it replaces. The wrapper written here gives the
module those nets, with the polarity of the register's output pin, so that
synthesis with the islands' cells sees the database as it is.

map: every gate of that netlist goes to a free spare cell of its type, near
the pins that it shares nets with, and the edits of the routed database are
written as a Tcl list for the rewiring stage, with a table of the mapping.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import cones

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
NET_PREFIX = "eco2"


def platform_lefs():
    import os
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    cells = [folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    macros = [folder / f"{macro}.lef" for macro in
              ("fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")]
    return [str(path) for path in cells + macros]


# Registers of the database by their RTL name
def registers(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if cones.SEQUENTIAL.match(master) and not master.startswith("ICG"):
            found.setdefault(cones.register_name(name), name)
    return found


def output_pin(netlist, cell):
    master, pins = netlist.cells[cell]
    for pin in ("Q", "QN"):
        if pins.get(pin):
            return pin, netlist.resolve(pins[pin])
    sys.exit(f"spare_map.py: register {cell} drives nothing")


def bits(entry):
    width = entry.get("width")
    if width is None:
        return [(entry["port"], entry.get("register") or entry.get("next_state_of"))]
    base = entry["register"]
    return [(f"{entry['port']}[{bit}]", f"{base}[{bit}]") for bit in range(width)]


# Wrapper of the change's module on the database's nets
def bind(args):
    lefs = args.lef or platform_lefs()
    cones.load_lefs(lefs)
    read_sizes(lefs)
    change = json.load(open(args.change))
    database = cones.Netlist(args.netlist)
    find_loads(database)
    named = registers(database)
    places = read_def(args.def_file)
    layers = wiring_layers(args.def_file)

    def cell_of(register):
        if register not in named:
            sys.exit(f"spare_map.py: no register {register} in {args.netlist}")
        return named[register]

    ports = []
    binding = {"inputs": {}, "outputs": {}, "registers": change["registers"],
               "clock": change["clock"], "revision": change.get("revision")}
    lines = []
    for entry in change["inputs"]:
        for index, (port, register) in enumerate(bits(entry)):
            wire = f"in_{len(binding['inputs'])}"
            cell = cell_of(register)
            if "next_state_of" in entry:
                net = database.resolve(database.cells[cell][1]["D"])
                inverted = False
                source = f"{cell}/D"
            else:
                pin, root = output_pin(database, cell)
                home = centre(places, cell)
                best = None
                for net, flipped in copies(database, root).items():
                    driver = database.driver[net][0]
                    upper = bool(layers.get(net, set()) & HELD_LAYERS)
                    score = (upper, distance(centre(places, driver), home), net)
                    if best is None or score < best[0]:
                        best = (score, net, flipped, driver)
                _, net, flipped, driver = best
                inverted = ((pin == "QN") != flipped) != bool(entry.get("inverted"))
                source = f"{cell}/{pin}" + (f" through {driver}" if net != root else "")
            binding["inputs"][wire] = {"port": port, "net": net, "from": source, "inverted": inverted}
            ports.append(f"  input  logic {wire}")
            lines.append((port, f"{'~' if inverted else ''}{wire}"))
    for entry in change["outputs"]:
        wire = f"out_{len(binding['outputs'])}"
        cell = cell_of(entry["next_state_of"])
        binding["outputs"][wire] = {"port": entry["port"], "pin": [cell, "D"],
                                    "old_net": database.resolve(database.cells[cell][1]["D"])}
        ports.append(f"  output logic {wire}")
        lines.append((entry["port"], wire))

    # Ports of a bus are joined in order
    grouped = defaultdict(list)
    for port, expression in lines:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if found:
            grouped[found.group(1)].append((int(found.group(2)), expression))
        else:
            grouped[port].append((None, expression))
    connections = []
    for port, members in grouped.items():
        if members[0][0] is None:
            connections.append(f"    .{port} ({members[0][1]})")
        else:
            ordered = [expression for _, expression in sorted(members, reverse=True)]
            connections.append(f"    .{port} ({{{', '.join(ordered)}}})")
    clock = change["clock"]["port"]
    text = [f"// Generated by eco/spare_map.py bind from {args.change} and {args.netlist}; not to be edited",
            "module eco_bound (",
            f"  input  logic clk,",
            ",\n".join(ports),
            ");",
            "",
            f"  {change['module']} u_change (",
            f"    .{clock} (clk),",
            ",\n".join(connections),
            "  );",
            "",
            "endmodule",
            ""]
    Path(args.out).write_text("\n".join(text))
    with open(args.binding, "w") as stream:
        json.dump(binding, stream, indent=2)
        stream.write("\n")
    period = args.period
    Path(args.sdc).write_text(f"# Generated by eco/spare_map.py bind\n"
                              f"create_clock -name {change['clock']['clock']} -period {period} [get_ports clk]\n"
                              f"set_input_delay 0 -clock {change['clock']['clock']} [get_ports in_*]\n"
                              f"set_output_delay 0 -clock {change['clock']['clock']} [get_ports out_*]\n")
    print(f"spare_map.py: {len(binding['inputs'])} inputs and {len(binding['outputs'])} outputs bound, {args.out}")


# Placement data from the DEF
def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = found.group(1).replace("\\", "")
        places[name] = (found.group(2), int(found.group(4)) / dbu, int(found.group(5)) / dbu)
    return places


SIZES = {}


def read_sizes(paths):
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                SIZES[macro] = (float(words[1]), float(words[3]))


def master_width(master):
    return SIZES.get(master, (0.0, 0.0))


def centre(places, cell):
    master, x, y = places[cell]
    width, height = master_width(master)
    return x + width / 2, y + height / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Buffer trees: each net with the nets that carry the same value through
# buffers, for taking the copy nearest a gate
def find_loads(netlist):
    loads = defaultdict(list)
    for cell, (master, pins) in netlist.cells.items():
        for pin, value in pins.items():
            if value is not None and cones.lef_pins[master].get(pin) == "INPUT":
                loads[netlist.resolve(value)].append((cell, pin))
    netlist._loads = loads


def copies(netlist, net):
    found = {net: False}
    queue = [net]
    while queue:
        current = queue.pop()
        for cell, pin in netlist._loads.get(current, []):
            master, pins = netlist.cells[cell]
            inverter = master.startswith("INV")
            if (cones.BUFFER.match(master) or inverter) and not cell.startswith("spare_"):
                output = netlist.resolve(pins.get("Y")) if pins.get("Y") else None
                if output and output not in found:
                    found[output] = found[current] != inverter
                    queue.append(output)
    return found


# Wires from V4 up are held, so an input is taken from a copy wired below
HELD_LAYERS = {"M5", "M6", "M7", "M8", "M9"}


def wiring_layers(path):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    layers = {}
    for statement in section.split(";"):
        found = re.search(r"-\s+(\S+)", statement)
        if found:
            layers[found.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    return layers


# The proof sweep's changed registers against what the change covers
def covered(args, binding):
    report = json.load(open(args.changed))
    diagnosis = report.get("diagnosis", {})
    if report.get("exit_code") != 2 or diagnosis.get("undecided") != 0:
        sys.exit(f"spare_map.py: {args.changed} is no complete sweep of the points")
    differ = set()
    for entry in diagnosis.get("failing", []):
        found = re.fullmatch(r"(.+):data", entry.get("golden", ""))
        if not found:
            sys.exit(f"spare_map.py: unread point {entry.get('golden')} in {args.changed}")
        differ.add(cones.register_name(found.group(1)))
    new = {cones.register_name(entry["register"]) for entry in diagnosis.get("unmatched", [])
           if entry.get("design") == "candidate"}
    lost = [entry for entry in diagnosis.get("unmatched", []) if entry.get("design") != "candidate"]
    resting = 0
    for note in diagnosis.get("notes", []):
        found = re.match(r"(\d+) points rest on registers without partner", note)
        if found:
            resting += int(found.group(1))
    if lost:
        sys.exit(f"spare_map.py: registers of release 1.3 without partner: {lost}")

    outputs = {cones.register_name(entry["pin"][0]) for entry in binding["outputs"].values()}
    revision = binding.get("revision") or {}
    ties = {f"{revision['register']}[{bit}]" for bit in range(8)
            if revision and (revision["from"] >> bit & 1) != (revision["to"] >> bit & 1)}
    registers = {entry["as"] for entry in binding["registers"]}
    faults = []
    if differ - outputs - ties:
        faults.append(f"changed but not covered: {sorted(differ - outputs - ties)}")
    if ties - differ:
        faults.append(f"revision bits that the sweep finds unchanged: {sorted(ties - differ)}")
    if new != registers:
        faults.append(f"new registers {sorted(new)}, the change adds {sorted(registers)}")
    if len(outputs - differ) != resting:
        faults.append(f"{resting} points rest on new registers, and the change covers {sorted(outputs - differ)} beside "
                      f"the registers that differ")
    if faults:
        sys.exit("spare_map.py: the change does not match the proof sweep: " + "; ".join(faults))
    print(f"spare_map.py: the sweep's {len(differ)} differing registers, {resting} resting on "
          f"{len(new)} new ones, are those that the change covers")
    return {"differ": sorted(differ), "resting": sorted(outputs - differ), "new": sorted(new)}


def mapping(args):
    lefs = args.lef or platform_lefs()
    cones.load_lefs(lefs)
    read_sizes(lefs)
    binding = json.load(open(args.binding))
    sweep = covered(args, binding)
    change = cones.Netlist(args.change_netlist)
    database = cones.Netlist(args.netlist)
    find_loads(database)
    places = read_def(args.def_file)

    # Free spares by type, and the domain of each spare register
    free = defaultdict(list)
    for cell, (master, pins) in database.cells.items():
        found = SPARE.match(cell)
        if not found or found.group(2) in ("tiehi", "tielo"):
            continue
        outputs = [database.resolve(pins[pin]) for pin in pins
                   if cones.lef_pins[master].get(pin) == "OUTPUT" and pins[pin]]
        if not any(database._loads.get(net) for net in outputs):
            free[master].append(cell)
    clock_root = {}
    for cells in free.values():
        for cell in cells:
            master, pins = database.cells[cell]
            if "CLK" in pins:
                clock_root[cell] = trace_clock(database, database.resolve(pins["CLK"]))

    # Gates of the change, with the wrapper's ports as anchors
    gates = {}
    for cell, (master, pins) in change.cells.items():
        if master.startswith(("TIEHI", "TIELO")):
            sys.exit(f"spare_map.py: the change's netlist holds a tie cell, {cell}")
        gates[cell] = (master, pins)
    net_gates = defaultdict(list)
    for cell, (master, pins) in gates.items():
        for pin, value in pins.items():
            if value is not None:
                net_gates[change.resolve(value)].append((cell, pin))

    anchor = {}
    for wire, entry in binding["inputs"].items():
        driver = database.driver.get(entry["net"])
        if driver and driver[0]:
            anchor[wire] = centre(places, driver[0])
    for wire, entry in binding["outputs"].items():
        anchor[wire] = centre(places, entry["pin"][0])
    clock_wire = "clk"

    spare_place = {master: {cell: centre(places, cell) for cell in cells} for master, cells in free.items()}
    for master in list(spare_place):
        if master.startswith("DFF"):
            wanted = binding["clock"]["clock"]
            spare_place[master] = {cell: place for cell, place in spare_place[master].items()
                                   if clock_root.get(cell) == wanted}

    def neighbours(cell):
        found = []
        for pin, value in gates[cell][1].items():
            if value is None:
                continue
            net = change.resolve(value)
            if net == clock_wire:
                continue
            if net in anchor:
                found.append(("anchor", net))
            for other, _ in net_gates[net]:
                if other != cell:
                    found.append(("gate", other))
        return found

    # Continuous places first, then spares in order of fewest choices
    position = {}
    everything = list(anchor.values())
    middle = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything))
    for cell in gates:
        position[cell] = middle
    for _ in range(200):
        for cell in gates:
            points = [anchor[name] if kind == "anchor" else position[name] for kind, name in neighbours(cell)]
            if points:
                position[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    taken = {}
    used = set()
    order = sorted(gates, key=lambda cell: (len(spare_place.get(gates[cell][0], {})), cell))
    for cell in order:
        master = gates[cell][0]
        choices = [(distance(place, position[cell]), spare) for spare, place in spare_place.get(master, {}).items()
                   if spare not in used]
        if not choices:
            sys.exit(f"spare_map.py: no free spare {master} for {cell}")
        _, spare = min(choices)
        taken[cell] = spare
        used.add(spare)

    # A few passes that move a gate to a nearer free spare of its type
    def cost(cell, spare):
        here = spare_place[gates[cell][0]][spare]
        total = 0.0
        for kind, name in neighbours(cell):
            there = anchor[name] if kind == "anchor" else spare_place[gates[name][0]][taken[name]]
            total += distance(here, there)
        return total

    for _ in range(10):
        moved = 0
        for cell in sorted(gates):
            master = gates[cell][0]
            best = (cost(cell, taken[cell]), taken[cell])
            for spare in spare_place[master]:
                if spare in used and spare != taken[cell]:
                    continue
                best = min(best, (cost(cell, spare), spare))
            if best[1] != taken[cell]:
                used.discard(taken[cell])
                used.add(best[1])
                taken[cell] = best[1]
                moved += 1
        if not moved:
            break

    # Database nets of the change, the nearest copy of each input
    def spare_centre(cell):
        return spare_place[gates[cell][0]][taken[cell]]

    net_name = {}
    for net in net_gates:
        if net == clock_wire:
            continue
        if net in binding["inputs"]:
            net_name[net] = binding["inputs"][net]["net"]
        elif net in binding["outputs"]:
            net_name[net] = f"{NET_PREFIX}_{net}"
        else:
            net_name[net] = f"{NET_PREFIX}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    # Edits
    connections = []
    moves = []
    disconnects = []
    table = []
    for cell in sorted(gates, key=lambda cell: taken[cell]):
        master, pins = gates[cell]
        spare = taken[cell]
        spare_pins = database.cells[spare][1]
        for pin in sorted(pins):
            value = pins[pin]
            if value is None:
                continue
            net = change.resolve(value)
            if net == clock_wire:
                continue
            if pin in spare_pins and spare_pins[pin] and cones.lef_pins[master].get(pin) == "INPUT":
                disconnects.append((spare, pin, database.resolve(spare_pins[pin])))
            connections.append((spare, pin, net_name[net]))
        loads = []
        for pin, value in pins.items():
            if value is None or cones.lef_pins[master].get(pin) != "OUTPUT":
                continue
            net = change.resolve(value)
            for other, _ in net_gates[net]:
                if other != cell:
                    loads.append(spare_centre(other))
            if net in binding["outputs"]:
                loads.append(anchor[net])
        here = spare_centre(cell)
        island = SPARE.match(spare).group(1)
        table.append({"gate": cell, "cell": master, "spare": spare, "island": int(island),
                      "x_um": round(here[0], 2), "y_um": round(here[1], 2),
                      "loads_um": round(max(distance(here, load) for load in loads), 2) if loads else None})
    for wire, entry in binding["outputs"].items():
        cell, pin = entry["pin"]
        moves.append((cell, pin, net_name[wire]))

    # Revision: each changed bit's load moves to the spare tie beside its tie
    revision_moves = []
    revision = binding.get("revision")
    if revision:
        changed_bits = [bit for bit in range(8) if (revision["from"] >> bit & 1) != (revision["to"] >> bit & 1)]
        for bit in changed_bits:
            value = "high" if revision["from"] >> bit & 1 else "low"
            tie = f"u_config_sync.u_revision.g_bit[{bit}].g_{value}.u_tie"
            spare = f"spare_revision_{bit}"
            if tie not in database.cells or spare not in database.cells:
                sys.exit(f"spare_map.py: no {tie} or {spare} in the database")
            tie_master, tie_pins = database.cells[tie]
            old_net = database.resolve(next(value for value in tie_pins.values() if value))
            new_net = f"{NET_PREFIX}_revision_{bit}"
            spare_master = database.cells[spare][0]
            spare_pin = "H" if spare_master.startswith("TIEHI") else "L"
            revision_moves.append({"bit": bit, "from": [tie, old_net], "to": [spare, spare_pin, new_net],
                                   "loads": [[cell, pin] for cell, pin in database._loads.get(old_net, [])],
                                   "distance_um": round(distance(centre(places, tie), centre(places, spare)), 2)})

    # Tcl for the rewiring stage
    def quoted(word):
        return "{" + word + "}"

    with open(args.tcl, "w") as stream:
        stream.write(f"# Generated by eco/spare_map.py map from {args.binding} and {args.change_netlist}; not to be edited\n")
        stream.write("set eco_disconnects {\n")
        for spare, pin, net in disconnects:
            stream.write(f"  {{{quoted(spare)} {pin} {quoted(net)}}}\n")
        stream.write("}\nset eco_connections {\n")
        for spare, pin, net in connections:
            stream.write(f"  {{{quoted(spare)} {pin} {quoted(net)}}}\n")
        stream.write("}\nset eco_moves {\n")
        for cell, pin, net in moves:
            stream.write(f"  {{{quoted(cell)} {pin} {quoted(net)}}}\n")
        for move in revision_moves:
            for cell, pin in move["loads"]:
                stream.write(f"  {{{quoted(cell)} {pin} {quoted(move['to'][2])}}}\n")
        stream.write("}\nset eco_tie_outputs {\n")
        for move in revision_moves:
            spare, pin, net = move["to"]
            stream.write(f"  {{{quoted(spare)} {pin} {quoted(net)}}}\n")
        stream.write("}\n")

    counts = defaultdict(int)
    for entry in table:
        counts[entry["cell"]] += 1
    report = {
        "generated_by": "python3 eco/spare_map.py " + " ".join(sys.argv[1:]),
        "sweep": sweep,
        "gates": len(table),
        "counts": dict(sorted(counts.items())),
        "largest_distance_um": max((entry["loads_um"] or 0) for entry in table) if table else 0,
        "mapping": table,
        "inputs": {wire: {"port": entry["port"], "net": entry["net"], "from": entry["from"]}
                   for wire, entry in binding["inputs"].items()},
        "register_moves": [{"pin": f"{cell}/{pin}", "net": net} for cell, pin, net in moves],
        "revision": revision_moves,
    }
    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=2)
        stream.write("\n")
    if args.used:
        names = [entry["spare"] for entry in table] + [move["to"][0] for move in revision_moves]
        Path(args.used).write_text("".join(f"{name}\n" for name in sorted(names)))
    print(f"spare_map.py: {len(table)} gates on spares, largest distance to loads "
          f"{report['largest_distance_um']} um, {len(revision_moves)} revision bits, {args.tcl}")
    for cell, count in sorted(counts.items()):
        print(f"  {cell:24} {count:4}")


def trace_clock(netlist, net):
    for _ in range(64):
        if net in netlist.ports:
            return net
        driver = netlist.driver.get(net)
        if not driver or not driver[0]:
            return net
        master, pins = netlist.cells[driver[0]]
        inputs = [pin for pin in pins if cones.lef_pins[master].get(pin) == "INPUT" and pins[pin]]
        if len(inputs) != 1:
            return None
        net = netlist.resolve(pins[inputs[0]])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("bind")
    step.add_argument("--change", required=True)
    step.add_argument("--netlist", required=True, help="the routed database's netlist")
    step.add_argument("--def", dest="def_file", required=True, help="the routed database's DEF")
    step.add_argument("--lef", action="append", default=[])
    step.add_argument("--period", default="833", help="clock period for the change's synthesis, in ps")
    step.add_argument("--out", required=True, help="wrapper to write")
    step.add_argument("--binding", required=True, help="binding to write")
    step.add_argument("--sdc", required=True, help="constraints to write")
    step.set_defaults(run=bind)
    step = commands.add_parser("map")
    step.add_argument("--binding", required=True)
    step.add_argument("--change-netlist", required=True)
    step.add_argument("--changed", required=True, help="the proof sweep of the two synthesised netlists")
    step.add_argument("--netlist", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lef", action="append", default=[])
    step.add_argument("--tcl", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--used", help="list of the spare cells taken into use, to write")
    step.set_defaults(run=mapping)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
