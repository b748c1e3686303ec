#!/usr/bin/env python3
"""Logic that a patched netlist adds to a routed database, as a list of edits.

The changed registers come from the equivalence checker's list of points
that differ between the synthesised netlists of the base and the patched
RTL. Each one's cone is taken from the patched netlist down to nets that the
database already carries, and written out as new cells, new nets and the
register pins to move onto them. A net is found in the database by a
structural hash: it stands for its driver's function (the cell family
without size and threshold voltage, and the hashes of its inputs), with
buffers and inverter pairs looked through and registers, memories, ports and
tie cells as leaves. Equal hashes mean equal functions; synthesis may
restructure logic that did not change, so unequal hashes prove nothing and
only cost copied cells.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


# Pin directions and bus widths from LEF
def read_lefs(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


lef_pins = {}
bus_width = {}


def load_lefs(paths):
    lef_pins.update(read_lefs(paths))
    for macro, pins in lef_pins.items():
        for pin in pins:
            found = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if found:
                key = (macro, found.group(1))
                bus_width[key] = max(bus_width.get(key, 0), int(found.group(2)) + 1)


# Structural netlists
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read(statement)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if lef_pins[master].get(pin) == "OUTPUT" and net is not None:
                    if net in self.driver:
                        sys.exit(f"cones.py: {path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;", body):
            if token.group() == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token.group())

    @staticmethod
    def name(token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in self.split_list(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        if re.fullmatch(r"1'b[01]", expression):
            return ["const" + expression[-1]]
        name = self.name(expression)
        if not expression.startswith("\\") and name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_list(text):
        parts = []
        depth = 0
        current = ""
        for character in text:
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += character == "{"
            depth -= character == "}"
            current += character
        parts.append(current)
        return parts

    def read(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "wire", "inout"):
            rest = words[1]
            found = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = found.group(3) if found else rest
            for name in self.split_list(names):
                name = self.name(name)
                if found:
                    self.widths[name] = (int(found.group(1)), int(found.group(2)))
                if keyword != "wire":
                    if found:
                        for bit in self.expand(name):
                            self.ports[bit] = keyword
                    else:
                        self.ports[name] = keyword
            return
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            for target, source in zip(self.expand(left), self.expand(right)):
                self.aliases[target] = source
            return
        found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            sys.exit(f"cones.py: unread statement: {statement[:120]}")
        master, name, connections = found.group(1), self.name(found.group(2)), found.group(3)
        if master not in lef_pins:
            sys.exit(f"cones.py: no LEF for {master}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", connections):
            bits = self.expand(expression)
            width = bus_width.get((master, pin))
            if width:
                if len(bits) != width:
                    sys.exit(f"cones.py: {name}.{pin} has {len(bits)} bits for {width}")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                sys.exit(f"cones.py: {name}.{pin} has {len(bits)} bits")
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                sys.exit(f"cones.py: alias loop at {net}")
        return net


# Cell families
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|MAJI?|FA|HA)$")


def family(master):
    found = re.match(r"^(.+?)x(p\d+|\d+(p\d+)?)f?_ASAP7_75t_(R|L|SL)$", master)
    return found.group(1) if found else master


def is_macro(master):
    return not master.endswith(("_R", "_L", "_SL"))


def register_name(name):
    return name.split("$", 1)[0]


class Hasher:
    def __init__(self, netlist):
        self.netlist = netlist
        self.table = {}
        self.nodes = []
        self.memo = {}

    def intern(self, node):
        if node not in self.table:
            self.table[node] = len(self.nodes)
            self.nodes.append(node)
        return self.table[node]

    def of(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            node, pending = self.node(current)
            if pending:
                stack.extend(pending)
                if len(stack) > 200000:
                    sys.exit(f"cones.py: combinational loop near {current}")
                continue
            self.memo[current] = node
            stack.pop()
        return self.memo[net]

    def node(self, net):
        netlist = self.netlist
        if net.startswith("const"):
            return self.intern(("const", net[-1])), []
        if net not in netlist.driver:
            return self.intern(("undriven", net)), []
        cell, pin = netlist.driver[net]
        if cell == "":
            return self.intern(("port", net)), []
        master, pins = netlist.cells[cell]
        if is_macro(master):
            return self.intern(("macro", cell, pin)), []
        kind = family(master)
        if SEQUENTIAL.match(master):
            return self.intern(("register", register_name(cell), pin)), []
        if kind == "TIEHI":
            return self.intern(("const", "1")), []
        if kind == "TIELO":
            return self.intern(("const", "0")), []
        inputs = sorted((name, netlist.resolve(value)) for name, value in pins.items()
                        if lef_pins[master].get(name) == "INPUT" and value is not None)
        pending = [value for _, value in inputs if value not in self.memo]
        if pending:
            return None, pending
        hashes = [(name, self.memo[value]) for name, value in inputs]
        if BUFFER.match(kind):
            return hashes[0][1], []
        if kind == "INV":
            inner = self.nodes[hashes[0][1]]
            if inner[0] == "INV":
                return inner[2], []
            return self.intern(("INV", "Y", hashes[0][1])), []
        if SYMMETRIC.match(kind):
            groups = (tuple(sorted(value for _, value in hashes)),)
        else:
            grouped = defaultdict(list)
            for name, value in hashes:
                found = re.fullmatch(r"([A-Z]+)\d+", name)
                grouped[found.group(1) if found else name].append(value)
            groups = tuple((key, tuple(sorted(values))) for key, values in sorted(grouped.items()))
        return self.intern((kind, pin, groups)), []


# Endpoints: register data inputs, clock-gate enables, memory inputs, outputs
def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if is_macro(master):
            for pin, net in pins.items():
                if lef_pins[master].get(pin.split("[")[0]) == "INPUT" or lef_pins[master].get(pin) == "INPUT":
                    if net is not None:
                        found[(name, pin)] = net
        elif master.startswith(("DFF", "SDF")):
            found[(register_name(name), "D")] = pins["D"]
        elif master.startswith("ICG"):
            found[(name, "ENA")] = pins["ENA"]
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[("", port)] = port
    return found


# Nets of every hash in a netlist
def nets_by_hash(hasher):
    nets = defaultdict(list)
    for net in list(hasher.netlist.driver):
        nets[hasher.of(net)].append(net)
    return nets


class Translator:
    """Nodes of one hasher as the same nodes of another, or None."""

    def __init__(self, source, target):
        self.source = source
        self.target = target
        self.memo = {}

    def __call__(self, node):
        if node not in self.memo:
            self.memo[node] = self.once(node)
        return self.memo[node]

    def once(self, node):
        target = self.target
        value = self.source.nodes[node]
        key = value[0]
        if key in ("const", "port", "macro", "register", "undriven"):
            return target.table.get(value)
        if key == "INV":
            inner = self(value[2])
            return None if inner is None else target.table.get(("INV", "Y", inner))
        kind, pin, groups = value
        if SYMMETRIC.match(kind):
            members = []
            for member in groups[0]:
                translated = self(member)
                if translated is None:
                    return None
                members.append(translated)
            return target.table.get((kind, pin, (tuple(sorted(members)),)))
        new_groups = []
        for group, members in groups:
            translated = []
            for member in members:
                one = self(member)
                if one is None:
                    return None
                translated.append(one)
            new_groups.append((group, tuple(sorted(translated))))
        return target.table.get((kind, pin, tuple(new_groups)))


# Changed registers, from the equivalence checker's sweep of every point
def changed_registers(path, patched_ends):
    report = json.load(open(path))
    left = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if len(left) != 1 or report.get("diagnosis", {}).get("undecided") != 0:
        sys.exit(f"cones.py: {path} is no complete sweep of the points")
    changed = []
    for entry in left[0]["objects"]:
        found = re.fullmatch(r"differs (.+):data", entry)
        if not found or (register_name(found.group(1)), "D") not in patched_ends:
            sys.exit(f"cones.py: '{entry}' is not a register's data input that differs")
        changed.append((register_name(found.group(1)), "D"))
    if not changed or len(changed) != left[0].get("objects_count"):
        sys.exit("cones.py: the list of changed registers is empty or incomplete")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL, synthesised")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for places")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--changed", required=True,
                        help="equivalence report of the base against the patched netlist")
    parser.add_argument("--prefix", default="eco1", help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl list of edits")
    parser.add_argument("--report", required=True, help="readable list of what changed")
    args = parser.parse_args()
    load_lefs(args.lef)

    patched = Netlist(args.patched)
    database = Netlist(args.database)
    patched_hash = Hasher(patched)
    database_hash = Hasher(database)

    patched_ends = endpoints(patched)
    database_ends = endpoints(database)
    missing = sorted(set(patched_ends) - set(database_ends))
    if missing:
        sys.exit(f"cones.py: {len(missing)} endpoints of the patched netlist are not in the database, "
                 f"first {missing[0]}")

    # Hash every database net, and keep the drivers of each hash
    database_cells_by_register = {register_name(name): name for name, (master, _) in database.cells.items()
                                  if master.startswith(("DFF", "SDF"))}
    nets_of_hash = nets_by_hash(database_hash)
    translate = Translator(patched_hash, database_hash)

    def in_database(net):
        return translate(patched_hash.of(net))

    changed = changed_registers(args.changed, patched_ends)

    # Places of the database's cells, for picking among equal nets
    places = {}
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))

    def place_of_net(net):
        cell, _ = database.driver.get(net, ("", ""))
        return places.get(cell)

    def pick(node, near):
        """The database net of a hash whose driver lies nearest, hold buffers
        and the scan path's buffers aside."""
        candidates = []
        for net in nets_of_hash[node]:
            cell, _ = database.driver[net]
            master = database.cells[cell][0] if cell else ""
            if master.startswith("HB") or cell.startswith(("hold", "scan_")):
                continue
            candidates.append(net)
        if not candidates:
            candidates = nets_of_hash[node]
        if near is None:
            return sorted(candidates)[0]

        def distance(net):
            place = place_of_net(net)
            if place is None:
                return (1, 0, net)
            return (0, abs(place[0] - near[0]) + abs(place[1] - near[1]), net)

        return min(candidates, key=distance)

    # Cones of the changed endpoints
    new_cells = {}
    new_nets = {}
    connections = []
    moves = []

    def endpoint_place(key):
        name, pin = key
        if name == "":
            return None
        return places.get(database_cells_by_register.get(name, name))

    def take(net, near):
        """A database net for a patched net, copying its driver if needed."""
        net = patched.resolve(net)
        node = in_database(net)
        if node is not None and nets_of_hash.get(node):
            return pick(node, near)
        if net in new_nets:
            return new_nets[net]
        cell, pin = patched.driver[net]
        if cell == "" or is_macro(patched.cells[cell][0]) or SEQUENTIAL.match(patched.cells[cell][0]):
            sys.exit(f"cones.py: {net} is driven by {cell or 'a port'}, which the database lacks")
        master, pins = patched.cells[cell]
        name = f"{args.prefix}_{len(new_cells)}"
        new_cells[cell] = (name, master)
        for output, value in pins.items():
            if lef_pins[master].get(output) == "OUTPUT" and value is not None:
                new_nets[patched.resolve(value)] = f"{name}_{output}"
        for input_pin, value in sorted(pins.items()):
            if lef_pins[master].get(input_pin) == "INPUT" and value is not None:
                connections.append((name, input_pin, take(value, near)))
        return new_nets[net]

    for key in changed:
        name, pin = key
        near = endpoint_place(key)
        target = take(patched_ends[key], near)
        if name == "":
            sys.exit(f"cones.py: output port {pin} changed, which an ECO here does not carry")
        instance = database_cells_by_register.get(name, name) if pin == "D" else name
        moves.append((instance, pin, target))

    # Outputs of new cells, only where something reads them
    used = {net for _, _, net in connections} | {net for _, _, net in moves}
    for cell, (name, master) in new_cells.items():
        for output in sorted(pin for pin, direction in lef_pins[master].items() if direction == "OUTPUT"):
            if f"{name}_{output}" in used:
                connections.append((name, output, f"{name}_{output}"))

    def quoted(word):
        return "{" + word + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by eco/cones.py from the patched and the database netlists\n")
        out.write("set eco_cells {\n")
        for cell, (name, master) in sorted(new_cells.items(), key=lambda item: int(item[1][0].rsplit("_", 1)[1])):
            out.write(f"  {{{name} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for name, pin, net in connections:
            out.write(f"  {{{name} {pin} {quoted(net)}}}\n")
        out.write("}\nset eco_moves {\n")
        for instance, pin, net in moves:
            out.write(f"  {{{quoted(instance)} {pin} {quoted(net)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"endpoints compared: {len(patched_ends)}\n")
        out.write(f"endpoints changed: {len(changed)}\n")
        for name, pin in changed:
            out.write(f"  {name}/{pin}\n")
        out.write(f"cells taken from the patched netlist: {len(new_cells)}\n")
        for cell, (name, master) in sorted(new_cells.items(), key=lambda item: int(item[1][0].rsplit("_", 1)[1])):
            out.write(f"  {name} {master} (as {cell})\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
