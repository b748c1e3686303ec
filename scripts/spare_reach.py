#!/usr/bin/env python3
"""Whether the spare islands of a placed DEF can serve two changes of the
size in eco/spare_demand.json, each gate within reach of all its loads."""

import argparse
import heapq
import json
import os
import re
import sys
from collections import Counter, defaultdict

REACH_UM = 20.0

# Island functions and their cells
FUNCTIONS = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "dff": "DFFHQNx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
ISLAND_CELL = re.compile(r"spare_\d+_")


class Fault(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_components(path):
    """Master, lower-left corner in database units and orientation of every
    placed component, by name as written."""
    dbu = None
    components = {}
    unplaced = []
    section = False
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(stripped.split()[3])
        elif stripped.startswith("COMPONENTS"):
            section = True
        elif stripped.startswith("END COMPONENTS"):
            break
        elif section and stripped:
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                raise Fault(f"unread component statement in {path}: {' '.join(words)[:100]}")
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if placed:
                components[words[1]] = (words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4))
            else:
                unplaced.append(words[1])
    if dbu is None:
        raise Fault(f"{path} has no UNITS DISTANCE MICRONS")
    if not section:
        raise Fault(f"{path} has no COMPONENTS section")
    return dbu, components, unplaced


def in_use(path):
    """Island cells whose output net has another terminal."""
    taken = set()
    section = False
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("NETS"):
            section = True
            continue
        if stripped.startswith("END NETS"):
            break
        if not section or not stripped:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        head = statement.split("+")[0]
        statement = ""
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if len(terminals) < 2:
            continue
        for instance, pin in terminals:
            clean = instance.replace("\\", "")
            if ISLAND_CELL.match(clean) and pin in ("Y", "QN"):
                taken.add(clean)
    if not section:
        raise Fault(f"{path} has no NETS section")
    return taken


def centre(component, sizes, dbu):
    master, x, y, orientation = component
    if master not in sizes:
        raise Fault(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu + width / 2, y / dbu + height / 2)


def register_of(name):
    return name.replace("\\", "").split("$", 1)[0]


def min_cost_matching(rows, edges):
    """Largest matching of rows to columns, of least total cost among the
    largest, by shortest augmenting paths from a source over all unmatched
    rows to a sink after all unmatched columns (costs kept non-negative by
    node potentials). edges[row] lists (column, cost)."""
    match_row = {}
    match_column = {}
    cost_of = {(row, column): cost for row in rows for column, cost in edges.get(row, [])}
    potential = defaultdict(float)
    source, sink = ("source",), ("sink",)
    while True:
        distance = {source: 0.0}
        previous = {}
        done = set()
        queue = [(0.0, 0, source)]
        order = 1
        while queue:
            cost, _, node = heapq.heappop(queue)
            if node in done:
                continue
            done.add(node)
            if node == sink:
                break
            if node == source:
                steps = [(("row", row), 0.0) for row in rows if row not in match_row]
            elif node[0] == "row":
                steps = [(("column", column), weight) for column, weight in edges.get(node[1], [])
                         if match_row.get(node[1]) != column]
            elif node[1] in match_column:
                row = match_column[node[1]]
                steps = [(("row", row), -cost_of[(row, node[1])])]
            else:
                steps = [(sink, 0.0)]
            for target, weight in steps:
                reduced = cost + weight + potential[node] - potential[target]
                if reduced < distance.get(target, float("inf")) - 1e-9:
                    distance[target] = reduced
                    previous[target] = node
                    heapq.heappush(queue, (reduced, order, target))
                    order += 1
        if sink not in done:
            return match_row
        limit = distance[sink]
        for node in done:
            potential[node] += distance[node] - limit
        node = previous[sink]
        while node != source:
            before = previous[node]
            if node[0] == "column":
                match_row[before[1]] = node[1]
                match_column[node[1]] = before[1]
            node = before


def check(args):
    demand = json.load(open(args.demand))
    try:
        gates = demand["gates"]
        counts = demand["counts"]
    except (KeyError, TypeError):
        raise Fault(f"{args.demand} has no gates and counts")
    if not gates:
        raise Fault(f"{args.demand} holds no gate")
    known = set(FUNCTIONS.values())
    for gate in gates:
        if not isinstance(gate, dict) or not {"gate", "cell", "loads"} <= set(gate):
            raise Fault(f"{args.demand}: unread gate {str(gate)[:100]}")
        if gate["cell"] not in known:
            raise Fault(f"{gate['gate']} is a {gate['cell']}, which no island holds")
        if not gate["loads"]:
            raise Fault(f"{gate['gate']} has no load")
    if Counter(gate["cell"] for gate in gates) != Counter(counts):
        raise Fault(f"{args.demand}: the gates do not add up to the counts")

    sizes = read_sizes(args.lef)
    dbu, components, unplaced = read_components(args.def_file)

    # Loads
    places = defaultdict(list)
    for name, component in components.items():
        places[register_of(name)].append(component)
    loads = sorted({load for gate in gates for load in gate["loads"]})
    load_at = {}
    faults = []
    waiting = {register_of(name) for name in unplaced}
    for load in loads:
        found = places.get(load, [])
        if load in waiting:
            faults.append(f"load {load} is not placed in the DEF")
            continue
        if len(found) != 1:
            faults.append(f"load {load} is {'not in' if not found else 'more than once in'} the DEF")
            continue
        load_at[load] = centre(found[0], sizes, dbu)
    if faults:
        raise Fault("; ".join(faults))

    # Spare cells
    spares = defaultdict(list)
    for name, component in components.items():
        clean = name.replace("\\", "")
        if not ISLAND_CELL.match(clean):
            continue
        found = SPARE_NAME.fullmatch(clean)
        if not found or found.group(2) not in FUNCTIONS:
            raise Fault(f"spare cell {clean} is not named spare_<island>_<function>_<index>")
        if FUNCTIONS[found.group(2)] != component[0]:
            raise Fault(f"spare cell {clean} is a {component[0]}, not a {FUNCTIONS[found.group(2)]}")
        spares[component[0]].append((clean, int(found.group(1)), centre(component, sizes, dbu)))
    lost = [name for name in unplaced if ISLAND_CELL.match(name.replace("\\", ""))]
    if lost:
        raise Fault(f"{len(lost)} spare cells are not placed, first {lost[0]}")
    if not spares:
        raise Fault(f"{args.def_file} holds no spare cell")

    # Cells already in use, after a metal-only change
    if args.free_only:
        taken = in_use(args.def_file)
        for cell in spares:
            spares[cell] = [spare for spare in spares[cell] if spare[0] not in taken]
        print(f"free spares only: {len(taken)} island cells in use are left out")

    print(f"demand: {args.demand}, {len(gates)} gates for {len(loads)} registers, "
          f"{args.changes} changes; layout: {args.def_file}; reach {REACH_UM:g} um between centres")

    # One matching per cell type
    function_of = {cell: function for function, cell in FUNCTIONS.items()}
    summary = []
    matched_lines = []
    used = Counter()
    short = []
    for cell in sorted(counts):
        typed = [gate for gate in gates if gate["cell"] == cell]
        candidates = spares.get(cell, [])
        rows = [(index, change) for change in range(args.changes) for index in range(len(typed))]
        edges = {}
        reachable = set()
        for index, gate in enumerate(typed):
            choices = []
            for column, (_, _, (x, y)) in enumerate(candidates):
                distance = max(abs(x - load_at[load][0]) + abs(y - load_at[load][1]) for load in gate["loads"])
                if distance <= REACH_UM:
                    choices.append((column, distance))
                    reachable.add(column)
            for change in range(args.changes):
                edges[(index, change)] = choices
        matching = min_cost_matching(rows, edges)
        distances = []
        for row in sorted(rows):
            index, change = row
            gate = typed[index]
            label = f"  {gate['gate']:>10} {cell:22} {len(gate['loads']):5}  {change + 1:6}"
            if row not in matching:
                matched_lines.append(f"{label}  unmatched, {len(edges[row])} in reach")
                continue
            column = matching[row]
            name, island, _ = candidates[column]
            distance = dict(edges[row])[column]
            distances.append(distance)
            used[island] += 1
            matched_lines.append(f"{label}  {name:22} {distance:5.1f}")
        missing = len(rows) - len(distances)
        if missing:
            short.append(f"{cell} {missing} of {len(rows)}")
        summary.append((cell, function_of[cell], len(typed), len(candidates), len(reachable), len(distances),
                        max(distances) if distances else None,
                        sum(distances) / len(distances) if distances else None))

    print(f"{'cell':22} {'function':8} {'demand':>10} {'spares':>7} {'in reach':>9} {'matched':>8} "
          f"{'largest_um':>11} {'mean_um':>8}")
    for cell, function, count, total, reachable, matched, largest, mean in summary:
        largest_text = f"{largest:.1f}" if largest is not None else "-"
        mean_text = f"{mean:.1f}" if mean is not None else "-"
        print(f"{cell:22} {function:8} {f'{args.changes} x {count}':>10} {total:7} {reachable:9} {matched:8} "
              f"{largest_text:>11} {mean_text:>8}")
    print("matched gates, with the distance to the farthest load:")
    print(f"  {'gate':>10} {'cell':22} {'loads':>5}  {'change':6}  {'spare cell':22} {'um':>5}")
    for line in matched_lines:
        print(line)
    islands = len({island for cells in spares.values() for _, island, _ in cells})
    print(f"islands used: {len(used)} of {islands} (island: cells taken)")
    listed = [f"{island}: {count}" for island, count in sorted(used.items())]
    for start in range(0, len(listed), 12):
        print("  " + ", ".join(listed[start:start + 12]))
    if short:
        raise Fault(f"gates left without a spare cell of their type within {REACH_UM:g} um of all their "
                    f"loads: {', '.join(short)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--demand", default="eco/spare_demand.json")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF with the spare islands")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF files; default: the ASAP7 platform's cell and macro LEFs")
    parser.add_argument("--changes", type=int, default=2, help="changes of the demand's size that must fit")
    parser.add_argument("--free-only", action="store_true", help="leave out island cells that are in use")
    args = parser.parse_args()
    if not args.lef:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        args.lef = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                    if name.startswith(("asap7sc7p5t_28_", "fakeram", "fakeregfile"))]
    try:
        status = check(args)
    except (Fault, OSError, ValueError, KeyError) as error:
        print(f"FAIL  spare reach: {error}")
        return 1
    print(f"PASS  spare reach: {args.changes} changes of the demand fit within {REACH_UM:g} um of their loads")
    return status


if __name__ == "__main__":
    sys.exit(main())
