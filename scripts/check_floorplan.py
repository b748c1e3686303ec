#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import sys

# The final layout is held to 54%. The trees, repair and hold buffers add about
# 3 points after stitching, so the stitched layout is judged at 51%.
UTILIZATION = 0.51
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
ALLOWED_ORIENTATIONS = {"N", "S", "FN", "FS"}
HIGHEST_LAYER = "M7"
LAYERS_ABOVE = {"M8", "M9", "Pad"}
FILLER_PREFIXES = ("FILLER", "DECAP")

# Port name patterns and the die edge each must sit on
PIN_SIDES = [
    (r"smp_data\[\d+\]|smp_marker", "west"),
    (r"trc_.*", "east"),
    (r"clk_ring|rst_ring_n|ring_.*", "north"),
    (r"clk_smp|clk_fab|rst_smp_n|rst_fab_n|scan_.*", "south"),
    (r"VDD|VSS", None),
]

# Macro instance patterns and the edge their signal pins must face
MACRO_FACES = [
    ("u_coef", "east"),
    ("u_trace_live", "west"),
    ("u_trace_hist", "west"),
]
FACING_PAIRS = [("u_hist0", "u_hist1"), ("u_hist2", "u_hist3")]


class Fault(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("core_width", "core_height", "min_layer", "max_layer", "scan_chains"):
        if key not in settings:
            raise Fault(f"{path} does not set {key}")
    return settings


def read_lefs(paths):
    """Size and signal-pin edge (in R0) of every macro or cell."""
    masters = {}
    name = pin = None
    pin_use = "SIGNAL"
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "edges": collections.Counter(), "block": False}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin, pin_use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                pin_use = words[1].rstrip(";")
            elif words[0] == "RECT" and pin and pin_use == "SIGNAL" and masters[name]["size"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                width, height = masters[name]["size"]
                if x1 <= 0.001:
                    masters[name]["edges"]["west"] += 1
                elif x2 >= width - 0.001:
                    masters[name]["edges"]["east"] += 1
                elif y1 <= 0.001:
                    masters[name]["edges"]["south"] += 1
                elif y2 >= height - 0.001:
                    masters[name]["edges"]["north"] += 1
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
            statement = ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    if "die" not in design:
        raise Fault(f"{path} has no DIEAREA")
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise Fault(f"unplaced or unread component: {text[:100]}")
        name, master, _, x, y, orientation = match.groups()
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
        design["components"][name] = {
            "master": master, "x": int(x), "y": int(y), "orientation": orientation,
            "halo": [int(value) for value in halo.groups()] if halo else None,
        }
    elif section == "PINS":
        name = text.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", text)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "layers": layers, "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }
    elif section == "BLOCKAGES":
        design["blockages"].append(text)
    elif section == "NETS":
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"\b(M\d+|Pad)\b", text))


def unescape(name):
    return name.replace("\\", "")


def named(name, instance):
    """True where one level of the hierarchical name is the instance."""
    return instance in unescape(name).split(".")


def check_outline(design, settings, masters, faults, figures):
    dbu = design["dbu"]
    core_width = float(settings["core_width"])
    core_height = float(settings["core_height"])
    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    if core_width > die_width or core_height > die_height:
        faults.append(f"core {core_width} x {core_height} does not fit the die {die_width} x {die_height}")
    aspect = core_width / core_height
    figures["aspect"] = aspect
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"outline is {aspect:.2f}:1, not about {ASPECT}:1")

    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Fault(f"no LEF size for {component['master']}")
        if component["master"].startswith(FILLER_PREFIXES):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (core_width * core_height)
    figures["utilization"] = utilization
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization is {utilization:.1%}, not about {UTILIZATION:.0%}")


def pin_edge(master, orientation):
    """Edge that the signal pins of a macro face after its orientation."""
    edges = master["edges"]
    if not edges:
        return None
    edge = edges.most_common(1)[0][0]
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"north": "south", "south": "north"}
    if orientation in ("FN", "S"):
        edge = flip_x.get(edge, edge)
    if orientation in ("FS", "S"):
        edge = flip_y.get(edge, edge)
    return edge


def check_macros(design, masters, faults, figures):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["block"]}
    figures["macros"] = len(macros)
    if not macros:
        faults.append("no macro found")
    faces = {}
    for name, component in macros.items():
        clean = unescape(name)
        if component["orientation"] not in ALLOWED_ORIENTATIONS:
            faults.append(f"{clean} has orientation {component['orientation']}")
        if not component["halo"] or min(component["halo"]) <= 0:
            faults.append(f"{clean} has no halo on every side")
        faces[clean] = pin_edge(masters[component["master"]], component["orientation"])

    for instance, wanted in MACRO_FACES:
        found = [name for name in faces if named(name, instance)]
        if len(found) != 1:
            faults.append(f"expected one macro {instance}, found {len(found)}")
        elif faces[found[0]] != wanted:
            faults.append(f"{found[0]} pins face {faces[found[0]]}, not {wanted}")

    for left, right in FACING_PAIRS:
        first = [name for name in faces if named(name, left)]
        second = [name for name in faces if named(name, right)]
        if len(first) != 1 or len(second) != 1:
            faults.append(f"history pair {left} {right} not found")
            continue
        first_x = macros[next(key for key in macros if unescape(key) == first[0])]["x"]
        second_x = macros[next(key for key in macros if unescape(key) == second[0])]["x"]
        if not (first_x < second_x and faces[first[0]] == "east" and faces[second[0]] == "west"):
            faults.append(f"{first[0]} and {second[0]} do not face each other across a channel")

    soft = [text for text in design["blockages"] if "PLACEMENT" in text and "SOFT" in text]
    figures["soft_blockages"] = len(soft)
    if not soft:
        faults.append("no soft placement blockage on the channels")


def check_pins(design, faults):
    dbu = design["dbu"]
    die = design["die"]
    for name, pin in design["pins"].items():
        side_wanted = None
        for pattern, side in PIN_SIDES:
            if re.fullmatch(pattern, name):
                side_wanted = side
                break
        else:
            faults.append(f"port {name} has no planned side")
            continue
        if side_wanted is None:
            continue
        if pin["at"] is None:
            faults.append(f"port {name} is not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != side_wanted or distances[side] > dbu:
            faults.append(f"port {name} is on the {side} edge, not {side_wanted}")


def check_layers(design, settings, faults):
    if settings["max_layer"] != HIGHEST_LAYER:
        faults.append(f"routing stops at {settings['max_layer']}, not {HIGHEST_LAYER}")
    if settings["min_layer"] not in ("M1", "M2"):
        faults.append(f"routing starts at {settings['min_layer']}")
    above = design["special_layers"] & LAYERS_ABOVE
    for pin in design["pins"].values():
        above |= set(pin["layers"]) & LAYERS_ABOVE
    if above:
        faults.append(f"shapes above {HIGHEST_LAYER}: {sorted(above)}")
    for supply in ("VDD", "VSS"):
        layers = set(design["pins"].get(supply, {}).get("layers", []))
        if layers != {HIGHEST_LAYER}:
            faults.append(f"{supply} pins are on {sorted(layers) or 'nothing'}, not {HIGHEST_LAYER} straps")


def check_chains(design, settings, faults, figures):
    components = design["components"]
    loads = collections.defaultdict(list)
    pin_nets = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                pin_nets[pin] = net
            else:
                loads[net].append((instance, pin))
    outputs = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance != "PIN":
                outputs[(instance, pin)] = net

    def master_of(instance):
        return components[instance]["master"]

    def next_links(net):
        """Scan inputs reached from a net through buffers, and ports reached."""
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                    continue
                master = master_of(instance)
                if master.startswith("SDF") and pin == "SI":
                    found.append(instance)
                elif master.startswith("DLL") and pin == "D":
                    found.append(instance)
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                    queue.append(outputs.get((instance, "Y")))
        return found, ports

    chain_count = int(settings["scan_chains"])
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    lengths = []
    stitched = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = pin_nets.get(port)
        if net is None:
            faults.append(f"{port} drives no net")
            continue
        length = 0
        last = None
        for _ in range(len(components) + 1):
            found, ports = next_links(net)
            if found and ports:
                faults.append(f"chain {chain} branches to {found[0]} and {ports[0]}")
                break
            if ports:
                if ports != [f"scan_out[{chain}]"]:
                    faults.append(f"chain {chain} ends at {ports}")
                break
            if len(found) != 1:
                faults.append(f"chain {chain} breaks after {length} flops ({len(found)} next links)")
                break
            instance = found[0]
            if master_of(instance).startswith("SDF"):
                if instance in stitched:
                    faults.append(f"chain {chain} loops at {unescape(instance)}")
                    break
                stitched.add(instance)
                length += 1
                last = instance
                net = outputs.get((instance, "QN"))
            else:
                if last and "stage1" in last:
                    faults.append(f"chain {chain} leads a synchronizer first stage {unescape(last)} into a lockup latch")
                net = outputs.get((instance, "Q"))
            if net is None:
                faults.append(f"chain {chain} stops at an open output of {unescape(instance)}")
                break
        lengths.append(length)
        if last and "stage1" in last:
            faults.append(f"chain {chain} ends on a synchronizer first stage {unescape(last)}")

    figures["chains"] = lengths
    if len(lengths) == chain_count and lengths:
        spread = max(lengths) - min(lengths)
        if spread > max(2, 0.01 * sum(lengths) / len(lengths)):
            faults.append(f"chains are not balanced: {lengths}")
    missing = scan_flops - stitched
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {unescape(sorted(missing)[0])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files; default: the ASAP7 platform's cell and macro LEFs")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                if name.startswith(("asap7sc7p5t_28_", "fakeram", "fakeregfile"))]

    faults = []
    figures = {}
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(lefs)
        design = read_def(args.def_file)
        check_outline(design, settings, masters, faults, figures)
        check_macros(design, masters, faults, figures)
        check_pins(design, faults)
        check_layers(design, settings, faults)
        check_chains(design, settings, faults, figures)
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"FAIL  floorplan check could not run: {error}")
        return 1

    print(f"utilization {figures['utilization']:.1%}, outline {figures['aspect']:.2f}:1, "
          f"{figures['macros']} macros, {figures['soft_blockages']} soft blockages, chains {figures['chains']}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        return 1
    print("PASS  floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
